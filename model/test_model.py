# Checks of the reference model

import random

import pytest

import wcmp_model as model


def test_crc_check_value():
    # CRC-32/POSIX of "123456789" is 0x765E7680; this hash has no final inversion
    assert model.crc32_bytes(b"123456789") == 0x765E7680 ^ 0xFFFFFFFF


def test_crc_zero_and_single_bit():
    assert model.crc32(0) == 0
    assert model.crc32(1, 1) == model.CRC_POLY
    assert model.crc32(5, 320) == model.crc32(5, 3)
    assert model.crc32(1 << 319) != model.crc32(1)


def test_crc_is_linear():
    rng = random.Random(5)
    for _ in range(20):
        first = rng.getrandbits(model.KEY_BITS)
        second = rng.getrandbits(model.KEY_BITS)
        assert model.crc32(first ^ second) == model.crc32(first) ^ model.crc32(second)


def test_key_for_hash_reaches_every_target():
    rng = random.Random(6)
    for _ in range(50):
        target = rng.getrandbits(32)
        key = model.key_for_hash(target, rng.getrandbits(288))
        assert model.crc32(key) == target


def test_symmetric_swap_orders_the_pair():
    forward = model.make_key(5, 9, 80, 443, 6)
    backward = model.make_key(9, 5, 443, 80, 6)
    assert model.symmetric_key(backward) == forward
    assert model.symmetric_key(forward) == forward
    assert model.key_hash(backward, symmetric=True) == model.key_hash(forward, symmetric=True)
    assert model.key_hash(backward) != model.key_hash(forward)


def test_symmetric_compares_address_before_port():
    key = model.make_key(7, 6, 1, 9, 0)
    assert model.symmetric_key(key) == model.make_key(6, 7, 9, 1, 0)


def test_descriptor_word_round_trip():
    descriptor = model.Descriptor(4095, 4096, 200, True)
    data0, data1 = descriptor.op_data()
    assert data1 == 0b11
    again = model.Descriptor.from_word(data0 | data1 << 32)
    assert (again.base, again.count, again.fallback, again.symmetric) == (4095, 4096, 200, True)


@pytest.mark.parametrize("count", [1, 2, 7, 13, 3000, 4096])
def test_index_stays_in_range(count):
    descriptor = model.Descriptor(4090, count)
    assert model.bucket_index(0, descriptor) == 4090
    assert model.bucket_index(0xFFFF, descriptor) == (4090 + count - 1) % 4096
    for bucket in descriptor.buckets():
        key = model.key_for_bucket(bucket, descriptor, 3)
        assert model.bucket_index(model.crc32(key), descriptor) == bucket


def test_low_hash_bits_move_no_bucket_at_a_power_of_two_count():
    for count, dropped in ((8, 13), (4096, 4)):
        descriptor = model.Descriptor(0, count)
        for value in range(0, 1 << 16, 97):
            index = model.bucket_index(value, descriptor)
            for bit in range(dropped):
                assert model.bucket_index(value ^ 1 << bit, descriptor) == index
            assert model.bucket_index(value ^ 1 << dropped, descriptor) != index


def test_hash_bit_0_moves_a_bucket_beside_an_edge():
    descriptor = model.Descriptor(0, 3000)
    assert model.bucket_index(152, descriptor) == 6
    assert model.bucket_index(153, descriptor) == 7
    assert model.bucket_index(154, descriptor) == model.bucket_index(155, descriptor)


def test_key_for_bucket_refuses_outside():
    with pytest.raises(ValueError):
        model.key_for_bucket(100, model.Descriptor(0, 8), 0)


def make_tables(members, live, base=8, count=8, fallback=99):
    tables = model.Tables()
    for position, member in enumerate(members):
        tables.table_write(8 + position, member)
    tables.live = sum(1 << member for member in live)
    tables.descriptors[1] = model.Descriptor(base, count, fallback)
    return tables


def lookup_bucket(tables, bucket):
    key = model.key_for_bucket(bucket, tables.descriptors[1], 1)
    return tables.lookup(key, 1)


def test_hit_and_rotating_substitution():
    tables = make_tables([1, 2, 3, 4, 5, 6, 7, 8], {1, 3, 6})
    assert lookup_bucket(tables, 8) == (1, model.STATUS_HIT, 8)
    assert lookup_bucket(tables, 9) == (3, model.STATUS_SUBST, 9)
    assert lookup_bucket(tables, 11) == (6, model.STATUS_SUBST, 11)
    assert lookup_bucket(tables, 14) == (1, model.STATUS_SUBST, 14)


def test_substitution_skips_buckets_out_of_range():
    tables = make_tables([1, 2, 3, 4, 5, 6, 7, 8], {1, 2, 3, 5}, base=11, count=3)
    assert lookup_bucket(tables, 11) == (5, model.STATUS_SUBST, 11)
    assert lookup_bucket(tables, 13) == (5, model.STATUS_SUBST, 13)
    tables.live = sum(1 << member for member in (1, 2, 3))
    assert lookup_bucket(tables, 12) == (0, model.STATUS_NONE, 12)


def test_fallback_live_and_down():
    tables = make_tables([1] * 8, {99})
    assert lookup_bucket(tables, 10) == (99, model.STATUS_FALLBACK, 10)
    tables.live = 0
    assert lookup_bucket(tables, 10) == (0, model.STATUS_NONE, 10)


def test_resolve_agrees_with_lookup():
    tables = model.Tables()
    tables.fill(0, 4096, 16, 64)
    tables.live_write(0, 0xFFFF0000)
    tables.live_write(1, 0x0000FFFF)
    tables.descriptor_write(3, model.Descriptor(2000, 3000, 20, True).word())
    rng = random.Random(7)
    for _ in range(50):
        key = rng.getrandbits(model.KEY_BITS)
        assert tables.lookup(key, 3) == tables.resolve(model.crc32(key), 3)
        assert tables.lookup(key, 3, True) == tables.resolve(model.key_hash(key, True), 3)


def test_disabled_group():
    tables = make_tables([1] * 8, {1, 99}, count=0)
    assert tables.lookup(12345, 1) == (0, model.STATUS_NONE, None)


def test_fill_wraps_and_counts_members():
    tables = model.Tables()
    tables.fill(4094, 4, 254, 3)
    assert [tables.table[bucket] for bucket in (4094, 4095, 0, 1)] == [254, 255, 0, 254]
    tables.fill(10, 3, 7, 0)
    assert tables.table[10:13] == [7, 7, 7]


def test_late_lookups_around_the_commit_point():
    lock = 100
    assert model.lookup_phase(lock - 2, lock) == "counted"
    assert model.lookup_phase(lock - 1, lock) == "late"
    assert model.lookup_phase(lock + 2, lock) == "late"
    assert model.lookup_phase(lock + 3, lock) == "after"
    assert model.move_commits(range(lock - 1, lock + 11), lock)
    assert not model.move_commits([lock - 2], lock)
    assert model.move_commits([lock - 50], lock, clear_edge=lock - 40)
    assert model.move_lookup_member(lock, lock, 4, 9, True) == 9
    assert model.move_lookup_member(lock - 2, lock, 4, 9, False) == 4


def test_epoch_phases():
    timer = model.EpochTimer(100, clear_edge=1000)
    assert timer.phase(1000) == "gather"
    assert timer.phase(1099) == "gather"
    assert timer.phase(1100) == "move"
    assert timer.phase(1200) == "gather"
    assert timer.first_lock_edge(1001) == 1100
    assert timer.first_lock_edge(1150) == 1150
    assert model.EpochTimer(0).may_lock(5)


def test_accumulator_saturates_and_fold_halves():
    rebalancer = model.Rebalancer()
    for _ in range(300):
        rebalancer.sample(4, 65535)
    assert rebalancer.accumulator[4] == model.ACCUMULATOR_MAX
    rebalancer.sample(5, 7)
    rebalancer.fold()
    assert rebalancer.average[4] == model.ACCUMULATOR_MAX >> 1
    assert rebalancer.average[5] == 3
    assert rebalancer.accumulator[5] == 0


def weighted_pair():
    rebalancer = model.Rebalancer()
    rebalancer.live = (1 << 1) | (1 << 2)
    rebalancer.weight[1] = 3
    rebalancer.weight[2] = 1
    rebalancer.average[1] = 70
    rebalancer.average[2] = 30
    rebalancer.tolerance = 2
    rebalancer.groups[0] = (0, 8)
    for bucket in range(8):
        rebalancer.shadow[bucket] = 1 if bucket % 2 == 0 else 2
    rebalancer.set_bands()
    return rebalancer


def test_unequal_weights_move_from_light_weight_member():
    rebalancer = weighted_pair()
    assert rebalancer.band[1] == model.BAND_UNDER
    assert rebalancer.band[2] == model.BAND_OVER
    assert rebalancer.visit(0)[0] == (1, 1, 2)


def test_down_member_is_within_and_never_a_target():
    rebalancer = weighted_pair()
    rebalancer.live = 1 << 2
    rebalancer.set_bands()
    assert rebalancer.band[1] == model.BAND_WITHIN
    assert rebalancer.visit(0)[0] is None


def test_last_bucket_is_kept():
    rebalancer = weighted_pair()
    for bucket in range(8):
        rebalancer.shadow[bucket] = 1
    rebalancer.shadow[5] = 2
    assert rebalancer.visit(0) == (None, "last bucket")


def test_word_with_down_member_is_skipped():
    rebalancer = weighted_pair()
    rebalancer.groups[0] = (0, 16)
    for bucket in range(8, 16):
        rebalancer.shadow[bucket] = 2
    rebalancer.shadow[6] = 3
    choice, _ = rebalancer.visit(0)
    assert choice == (8, 1, 2)
    rebalancer.groups[0] = (0, 6)
    assert rebalancer.visit(0)[0] == (1, 1, 2)


def test_busy_buckets_are_passed_over():
    rebalancer = weighted_pair()
    assert rebalancer.visit(0, lambda bucket: bucket < 5)[0] == (5, 1, 2)
    assert rebalancer.visit(0, lambda bucket: True) == (None, "no idle bucket")


def test_engine_move_vetoes_after_a_hit():
    engine = model.Engine()
    engine.operation(model.OP_FILL, 0, 4096, 1)
    engine.operation(model.OP_DESC_WR, 0, model.Descriptor(0, 4096).word())
    engine.operation(model.OP_LIVE_WR, 0, 0xFFFFFFFF)
    key = model.key_for_bucket(77, engine.tables.descriptors[0], 9)
    assert engine.lookup(key, 0) == (1, model.STATUS_HIT, 77)
    assert engine.operation(model.OP_MOVE, 77, 2) == model.MOVE_VETOED
    assert engine.operation(model.OP_ACT_RD, 1) == 1 << 13
    engine.operation(model.OP_EPOCH_CLR, 0)
    assert engine.operation(model.OP_MOVE, 77, 2) == model.MOVE_COMMITTED
    assert engine.lookup(key, 0) == (2, model.STATUS_HIT, 77)


def test_engine_rebalance_skips_a_hit_bucket():
    engine = model.Engine()
    engine.operation(model.OP_FILL, 0, 8, 1 | 2 << 8)
    engine.operation(model.OP_DESC_WR, 0, model.Descriptor(0, 8).word())
    engine.operation(model.OP_LIVE_WR, 0, 0b110)
    engine.operation(model.OP_WEIGHT_WR, 1, 3)
    engine.operation(model.OP_WEIGHT_WR, 2, 1)
    engine.rebalancer.tolerance = 2
    for member, load in ((1, 140), (2, 60)):
        engine.rebalancer.sample(member, load)
    engine.lookup(model.key_for_bucket(1, engine.tables.descriptors[0], 4), 0)
    assert engine.rebalance() == [(0, 3, 1, 2, model.MOVE_COMMITTED)]
    assert engine.operation(model.OP_MEMBER_RD, 2) >> 32 & 3 == model.BAND_OVER
    assert engine.tables.table[3] == 1


def test_whole_table_range_wraps_inside_a_word():
    tables = make_tables([5, 5, 5, 7, 5, 5, 5, 5], {7}, base=11, count=4096)
    assert lookup_bucket(tables, 8) == (7, model.STATUS_SUBST, 8)
    assert lookup_bucket(tables, 10) == (7, model.STATUS_SUBST, 10)
    tables.descriptors[1] = model.Descriptor(12, 4095)
    assert lookup_bucket(tables, 10) == (0, model.STATUS_NONE, 10)


def test_source_and_target_among_several_members():
    rebalancer = model.Rebalancer()
    loads = {10: 3000, 11: 5000, 12: 4000, 20: 100, 21: 20, 22: 60}
    for member, load in loads.items():
        rebalancer.live |= 1 << member
        rebalancer.weight[member] = 1
        rebalancer.average[member] = load
    rebalancer.groups[0] = (0, 12)
    for bucket, member in enumerate((10, 10, 11, 11, 12, 12, 20, 20, 21, 21, 22, 22)):
        rebalancer.shadow[bucket] = member
    rebalancer.set_bands()
    assert rebalancer.visit(0)[0] == (2, 21, 11)


def test_equal_ratios_go_to_the_lower_member():
    rebalancer = model.Rebalancer()
    for member, load, weight in ((30, 9000, 2), (8, 4500, 1), (40, 10, 1)):
        rebalancer.live |= 1 << member
        rebalancer.weight[member] = weight
        rebalancer.average[member] = load
    rebalancer.groups[0] = (0, 6)
    for bucket, member in enumerate((30, 30, 8, 8, 40, 40)):
        rebalancer.shadow[bucket] = member
    rebalancer.set_bands()
    assert rebalancer.visit(0)[0] == (2, 40, 8)


# APB access rules

READ_ONLY = sorted(address for address, (_, access, _) in model.APB_REGISTERS.items() if access == "RO")
FLAGS = [dict(apb_reset=reset, core_down=down, orphan=orphan, core_in_reset=in_reset)
         for reset in (False, True) for down in (False, True) for orphan in (False, True)
         for in_reset in (False, True)]


def test_read_only_words():
    assert len(READ_ONLY) == 23
    assert READ_ONLY[:3] == [0x000, 0x004, 0x008]
    assert [address for address in READ_ONLY if address >= 0x040] == list(range(0x040, 0x080, 4))


def test_read_only_write_is_refused_whatever_the_state():
    for address in READ_ONLY:
        for flags in FLAGS:
            for data in (0, 0xFFFFFFFF):
                expected = (False, True, None) if flags["orphan"] else (True, True, 0)
                assert model.apb_access(True, address, data, **flags) == expected


def test_op_cmd_read_is_refused_whatever_the_state():
    for flags in FLAGS:
        expected = (False, True, None) if flags["orphan"] else (True, True, 0)
        assert model.apb_access(False, model.OFFSET_OP_CMD, **flags) == expected


def test_revision_reads_one_while_the_core_is_down():
    assert model.apb_access(False, 0x008) == (True, False, 1)
    assert model.apb_access(False, 0x008, core_down=True) == (True, False, 1)
    assert model.apb_access(False, 0x008, core_in_reset=True) == (True, False, 1)
    assert model.apb_access(False, 0x008, apb_reset=True) == (True, True, None)
    assert model.apb_access(False, 0x008, orphan=True) == (False, True, None)


def test_local_reads():
    assert model.apb_access(False, 0x000, core_in_reset=True) == (True, False, 0x57434D50)
    assert model.apb_access(False, 0x004) == (True, False, 0b10)
    assert model.apb_access(False, 0x004, core_down=True) == (True, False, 0b00)
    assert model.apb_access(False, 0x004, core_in_reset=True) == (True, False, 0b01)


def test_core_registers_wait_for_the_core():
    for address, (name, access, domain) in model.APB_REGISTERS.items():
        if domain != "core":
            continue
        for write in (False, True):
            if (write and access == "RO") or (not write and access == "WO"):
                continue
            assert model.apb_access(write, address, 3) == (False, False, None), name
            assert model.apb_access(write, address, 3, core_down=True) == (True, True, None), name
            assert model.apb_access(write, address, 3, apb_reset=True) == (True, True, None), name


def test_operation_codes():
    for code in range(16):
        expected = (False, False, None) if code <= model.OP_MEMBER_RD else (True, True, None)
        assert model.apb_access(True, model.OFFSET_OP_CMD, code) == expected
    assert model.apb_access(True, model.OFFSET_OP_CMD, 0x10) == (False, False, None)


def test_addresses_outside_the_map():
    for address in (0x009, 0x00A, 0x00C, 0x011, 0x080, 0x100, 0xFFC):
        for write in (False, True):
            assert model.apb_access(write, address) == (True, True, None)


def test_every_access_has_one_outcome():
    for address in range(0x000, 0x104):
        for write in (False, True):
            for flags in FLAGS:
                at_once, error, data = model.apb_access(write, address, 5, **flags)
                if flags["orphan"]:
                    assert (at_once, error, data) == (False, True, None)
                    continue
                assert at_once or not error
                if not at_once:
                    assert model.APB_REGISTERS[address][2] == "core"
                    assert not any(flags.values())
                if error and data is not None:
                    assert data == 0
