# WCMP engine reference model

KEY_BITS = 320
BUCKETS = 4096
MEMBERS = 256
GROUPS = 256
WORD_BUCKETS = 8

CRC_POLY = 0x04C11DB7
CRC_MASK = 0xFFFFFFFF

STATUS_HIT = 0
STATUS_SUBST = 1
STATUS_FALLBACK = 2
STATUS_NONE = 3

BAND_WITHIN = 0
BAND_OVER = 1
BAND_UNDER = 2

MOVE_COMMITTED = 0
MOVE_VETOED = 1
MOVE_STALE = 2

ACCUMULATOR_MAX = (1 << 24) - 1

OP_TABLE_WR = 0
OP_DESC_WR = 1
OP_LIVE_WR = 2
OP_WEIGHT_WR = 3
OP_ACT_RD = 4
OP_EPOCH_CLR = 5
OP_MOVE = 6
OP_FILL = 7
OP_MEMBER_RD = 8

# Move protocol edges, counted from the hub's LOCK edge T
LOCK_TO_TABLE_WRITE = 7
INDEX_EDGE = 4
LOOKUP_LATENCY = 9


# Hash

def crc32(value, width=KEY_BITS):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> position)) & 1
        crc = (crc << 1) & CRC_MASK
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32_bytes(data):
    return crc32(int.from_bytes(data, "big"), 8 * len(data))


def key_fields(key):
    address_a = key & ((1 << 128) - 1)
    address_b = (key >> 128) & ((1 << 128) - 1)
    port_a = (key >> 256) & 0xFFFF
    port_b = (key >> 272) & 0xFFFF
    rest = key >> 288
    return address_a, address_b, port_a, port_b, rest


def make_key(address_a, address_b, port_a, port_b, rest):
    return address_a | (address_b << 128) | (port_a << 256) | (port_b << 272) | (rest << 288)


def symmetric_key(key):
    address_a, address_b, port_a, port_b, rest = key_fields(key)
    if (address_a << 16) | port_a > (address_b << 16) | port_b:
        return make_key(address_b, address_a, port_b, port_a, rest)
    return key


def key_hash(key, symmetric=False):
    return crc32(symmetric_key(key) if symmetric else key)


# Solve the low 32 key bits for a wanted hash; the CRC is linear with a zero start

def _low_word_inverse():
    # Gauss-Jordan elimination over GF(2); each row pairs a hash with the low word giving it
    rows = [(crc32(1 << bit, 32), 1 << bit) for bit in range(32)]
    for bit in range(31, -1, -1):
        pivot = next(index for index in range(31 - bit, 32) if rows[index][0] >> bit & 1)
        rows[31 - bit], rows[pivot] = rows[pivot], rows[31 - bit]
        value, source = rows[31 - bit]
        for index in range(32):
            if index != 31 - bit and rows[index][0] >> bit & 1:
                rows[index] = (rows[index][0] ^ value, rows[index][1] ^ source)
    inverse = [0] * 32
    for value, source in rows:
        inverse[value.bit_length() - 1] = source
    return inverse


LOW_WORD_INVERSE = _low_word_inverse()


def low_word_for_crc(target):
    word = 0
    for bit in range(32):
        if target >> bit & 1:
            word ^= LOW_WORD_INVERSE[bit]
    return word


def key_for_hash(target, upper=0):
    upper_key = (upper << 32) & ((1 << KEY_BITS) - 1)
    return upper_key | low_word_for_crc(target ^ crc32(upper_key))


def hash_for_offset(offset, count, high=0):
    low = -(-offset * 65536 // count)
    if (low * count) >> 16 != offset or low > 0xFFFF:
        raise ValueError("offset %d cannot be reached with count %d" % (offset, count))
    return (high << 16) | low


def key_for_bucket(bucket, descriptor, upper=0, high=0):
    offset = (bucket - descriptor.base) % BUCKETS
    if offset >= descriptor.count:
        raise ValueError("bucket %d is outside the group" % bucket)
    return key_for_hash(hash_for_offset(offset, descriptor.count, high), upper)


# Descriptor

class Descriptor:
    def __init__(self, base=0, count=0, fallback=0, symmetric=False):
        self.base = base
        self.count = count
        self.fallback = fallback
        self.symmetric = symmetric

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFF, (word >> 12) & 0x1FFF, (word >> 25) & 0xFF, bool(word >> 33 & 1))

    def word(self):
        return self.base | self.count << 12 | self.fallback << 25 | int(self.symmetric) << 33

    def op_data(self):
        word = self.word()
        return word & CRC_MASK, word >> 32

    def in_range(self, bucket):
        return (bucket - self.base) % BUCKETS < self.count

    def buckets(self):
        return [(self.base + offset) % BUCKETS for offset in range(self.count)]

    def __repr__(self):
        return "Descriptor(base=%d, count=%d, fallback=%d, symmetric=%s)" % (
            self.base, self.count, self.fallback, self.symmetric)


def bucket_index(hash_value, descriptor):
    offset = ((hash_value & 0xFFFF) * descriptor.count) >> 16
    return (descriptor.base + offset) % BUCKETS


def fill_member(first, member_count, position):
    return (first + position % max(member_count, 1)) % MEMBERS


# Lookup tables as one lane sees them

class Tables:
    def __init__(self):
        self.table = [0] * BUCKETS
        self.descriptors = [Descriptor() for _ in range(GROUPS)]
        self.live = 0

    def is_live(self, member):
        return bool(self.live >> member & 1)

    def table_write(self, bucket, member):
        self.table[bucket % BUCKETS] = member & 0xFF

    def fill(self, start, length, first, member_count):
        for position in range(length):
            self.table[(start + position) % BUCKETS] = fill_member(first, member_count, position)

    def descriptor_write(self, group, word):
        self.descriptors[group] = Descriptor.from_word(word)

    def live_write(self, word_index, bits):
        shift = 32 * (word_index & 7)
        self.live = (self.live & ~(CRC_MASK << shift)) | (bits & CRC_MASK) << shift

    def lookup(self, key, group, symmetric_revision=False):
        """Return (member, status, index); index is None for a disabled group."""
        descriptor = self.descriptors[group]
        if descriptor.count == 0:
            return 0, STATUS_NONE, None
        return self.resolve(key_hash(key, symmetric_revision and descriptor.symmetric), group)

    def resolve(self, hash_value, group):
        """Return (member, status, index) for a hash in a group of nonzero count."""
        descriptor = self.descriptors[group]
        index = bucket_index(hash_value, descriptor)
        member = self.table[index]
        if self.is_live(member):
            return member, STATUS_HIT, index
        word_start = index - index % WORD_BUCKETS
        for step in range(1, WORD_BUCKETS):
            bucket = word_start + (index + step) % WORD_BUCKETS
            if descriptor.in_range(bucket) and self.is_live(self.table[bucket]):
                return self.table[bucket], STATUS_SUBST, index
        if self.is_live(descriptor.fallback):
            return descriptor.fallback, STATUS_FALLBACK, index
        return 0, STATUS_NONE, index


# Move outcomes around the commit point

def lookup_phase(sample_edge, lock_edge):
    """Where a lookup sampled at sample_edge falls in a move locked at lock_edge."""
    index_edge = sample_edge + INDEX_EDGE
    if index_edge <= lock_edge + 2:
        return "counted"
    if index_edge <= lock_edge + 6:
        return "late"
    return "after"


def move_commits(hit_edges, lock_edge, clear_edge=None):
    """A move commits when no hit on its bucket since the clear reached the commit point."""
    for edge in hit_edges:
        if clear_edge is not None and edge < clear_edge:
            continue
        if lookup_phase(edge, lock_edge) == "counted":
            return False
    return True


def move_lookup_member(sample_edge, lock_edge, old_member, new_member, committed):
    if committed and lookup_phase(sample_edge, lock_edge) != "counted":
        return new_member
    return old_member


# Epoch timer

class EpochTimer:
    def __init__(self, length, clear_edge=0):
        self.length = length
        self.clear_edge = clear_edge

    def phase(self, edge):
        if self.length == 0:
            return "move"
        elapsed = edge - self.clear_edge
        return "gather" if (elapsed // self.length) % 2 == 0 else "move"

    def may_lock(self, edge):
        return self.phase(edge) == "move"

    def first_lock_edge(self, edge):
        if self.may_lock(edge):
            return edge
        elapsed = edge - self.clear_edge
        return self.clear_edge + (elapsed // (2 * self.length)) * 2 * self.length + self.length


# Rebalancer

class Rebalancer:
    def __init__(self):
        self.accumulator = [0] * MEMBERS
        self.average = [0] * MEMBERS
        self.weight = [0] * MEMBERS
        self.band = [BAND_WITHIN] * MEMBERS
        self.groups = [(0, 0)] * GROUPS
        self.shadow = [0] * BUCKETS
        self.live = 0
        self.tolerance = 0

    def is_live(self, member):
        return bool(self.live >> member & 1)

    def eligible(self, member):
        return self.is_live(member) and self.weight[member] != 0

    def sample(self, member, load):
        self.accumulator[member] = min(self.accumulator[member] + load, ACCUMULATOR_MAX)

    def fold(self):
        for member in range(MEMBERS):
            self.average[member] = (self.average[member] + self.accumulator[member]) >> 1
            self.accumulator[member] = 0
        self.set_bands()

    def set_bands(self):
        members = [member for member in range(MEMBERS) if self.eligible(member)]
        weight_sum = sum(self.weight[member] for member in members)
        load_sum = sum(self.average[member] for member in members)
        tolerance = self.tolerance * weight_sum
        for member in range(MEMBERS):
            self.band[member] = BAND_WITHIN
            if member not in members:
                continue
            scaled = self.average[member] * weight_sum
            share = load_sum * self.weight[member]
            if scaled > share + tolerance:
                self.band[member] = BAND_OVER
            elif scaled + tolerance < share:
                self.band[member] = BAND_UNDER

    def state_word(self, member):
        base, count = self.groups[member]
        return (self.average[member] | self.weight[member] << 24 | self.band[member] << 32
                | base << 34 | count << 46)

    def table_write(self, bucket, member):
        self.shadow[bucket % BUCKETS] = member & 0xFF

    def fill(self, start, length, first, member_count):
        for position in range(length):
            self.shadow[(start + position) % BUCKETS] = fill_member(first, member_count, position)

    def descriptor_write(self, group, word):
        descriptor = Descriptor.from_word(word)
        self.groups[group] = (descriptor.base, descriptor.count)

    def live_write(self, word_index, bits):
        shift = 32 * (word_index & 7)
        self.live = (self.live & ~(CRC_MASK << shift)) | (bits & CRC_MASK) << shift

    def _ratio_greater(self, first, second):
        # a/w compared by cross-multiplication
        return self.average[first] * self.weight[second] > self.average[second] * self.weight[first]

    def visit(self, group, busy=lambda bucket: False):
        """Return (bucket, target, source) of the group's candidate, or None with a reason."""
        base, count = self.groups[group]
        if count == 0:
            return None, "disabled"
        descriptor = Descriptor(base, count)
        buckets = descriptor.buckets()
        holders = sorted({self.shadow[bucket] for bucket in buckets})
        source = None
        target = None
        for member in holders:
            if self.band[member] == BAND_OVER:
                if source is None or self._ratio_greater(member, source):
                    source = member
            if self.band[member] == BAND_UNDER and self.eligible(member):
                if target is None or self._ratio_greater(target, member):
                    target = member
        if source is None or target is None:
            return None, "no source or target"
        owned = sorted(bucket for bucket in buckets if self.shadow[bucket] == source)
        if len(owned) == 1:
            return None, "last bucket"
        for bucket in owned:
            word_start = bucket - bucket % WORD_BUCKETS
            word = range(word_start, word_start + WORD_BUCKETS)
            if any(descriptor.in_range(other) and not self.is_live(self.shadow[other]) for other in word):
                continue
            if busy(bucket):
                continue
            return (bucket, target, source), "candidate"
        return None, "no idle bucket"

    def visit_all(self, busy=lambda bucket: False):
        moves = []
        for group in range(GROUPS):
            if self.groups[group][1] == 0:
                continue
            choice, _ = self.visit(group, busy)
            if choice is not None:
                moves.append((group,) + choice)
        return moves


# APB registers and access rules

ENGINE_ID = 0x57434D50
METAL_REVISION = 1
OP_CODE_LAST = OP_MEMBER_RD
OFFSET_OP_CMD = 0x02C

# offset: (name, access, domain)
APB_REGISTERS = {
    0x000: ("ID", "RO", "local"),
    0x004: ("CORE_STATE", "RO", "local"),
    0x008: ("REVISION", "RO", "local"),
    0x010: ("CTRL", "RW", "core"),
    0x014: ("EPOCH", "RW", "core"),
    0x018: ("AVG_INTERVAL", "RW", "core"),
    0x01C: ("TOLERANCE", "RW", "core"),
    0x020: ("OP_ADDR", "RW", "core"),
    0x024: ("OP_DATA0", "RW", "core"),
    0x028: ("OP_DATA1", "RW", "core"),
    OFFSET_OP_CMD: ("OP_CMD", "WO", "core"),
    0x030: ("RESULT_LO", "RO", "core"),
    0x034: ("RESULT_HI", "RO", "core"),
    0x038: ("MOVE_STATUS", "RO", "core"),
    0x03C: ("MOVE_COUNT", "RO", "core"),
}
for _lane in range(8):
    APB_REGISTERS[0x040 + 4 * _lane] = ("LANE_LOOKUPS", "RO", "core")
    APB_REGISTERS[0x060 + 4 * _lane] = ("LANE_SUBST", "RO", "core")


def local_read(name, core_down=False, core_in_reset=False):
    if name == "ID":
        return ENGINE_ID
    if name == "REVISION":
        return METAL_REVISION
    return int(core_in_reset) | int(not core_down) << 1


def apb_access(write, address, data=0, apb_reset=False, core_down=False, orphan=False, core_in_reset=False):
    """Return (at_once, error, read_data) for one APB access.

    apb_reset covers presetn low and the two pclk edges of its release, orphan an access phase
    with no setup phase (the one set up on edge 2 of that release), core_down a core that is
    in reset or not yet ready. read_data is None
    where it comes from the core or is not defined.
    """
    core_down = core_down or core_in_reset

    # the setup phase on edge 2 of the APB reset release is missed, so its access phase
    # ends one cycle late
    if orphan:
        return False, True, None
    register = APB_REGISTERS.get(address)
    if register is None:
        return True, True, None
    name, access, domain = register

    # read-only writes and reads of OP_CMD never reach the core
    if (write and access == "RO") or (not write and access == "WO"):
        return True, True, 0

    if apb_reset:
        return True, True, None
    if write and address == OFFSET_OP_CMD and data & 0xF > OP_CODE_LAST:
        return True, True, None
    if domain == "local":
        return True, False, local_read(name, core_down, core_in_reset)
    if core_down:
        return True, True, None
    return False, False, None


# Whole engine as software sees it

class Engine:
    def __init__(self, symmetric_revision=False):
        self.tables = Tables()
        self.rebalancer = Rebalancer()
        self.activity = [False] * BUCKETS
        self.symmetric_revision = symmetric_revision

    def operation(self, code, address, data0=0, data1=0):
        if code == OP_TABLE_WR:
            self.tables.table_write(address, data0)
            self.rebalancer.table_write(address, data0)
        elif code == OP_DESC_WR:
            word = (data0 & CRC_MASK) | (data1 & 3) << 32
            self.tables.descriptor_write(address & 0xFF, word)
            self.rebalancer.descriptor_write(address & 0xFF, word)
        elif code == OP_LIVE_WR:
            self.tables.live_write(address & 7, data0)
            self.rebalancer.live_write(address & 7, data0)
        elif code == OP_WEIGHT_WR:
            self.rebalancer.weight[address & 0xFF] = data0 & 0xFF
        elif code == OP_EPOCH_CLR:
            self.activity = [False] * BUCKETS
        elif code == OP_FILL:
            length = data0 & 0x1FFF
            self.tables.fill(address, length, data1 & 0xFF, (data1 >> 8) & 0xFF)
            self.rebalancer.fill(address, length, data1 & 0xFF, (data1 >> 8) & 0xFF)
        elif code == OP_MOVE:
            return self.move(address, data0 & 0xFF)
        elif code == OP_ACT_RD:
            word = address & 0x3F
            return sum(1 << bit for bit in range(64) if self.activity[64 * word + bit])
        elif code == OP_MEMBER_RD:
            return self.rebalancer.state_word(address & 0xFF)
        else:
            raise ValueError("operation code %d is not defined" % code)
        return None

    def lookup(self, key, group):
        member, status, index = self.tables.lookup(key, group, self.symmetric_revision)
        if index is not None:
            self.activity[index] = True
        return member, status, index

    def move(self, bucket, member):
        if self.activity[bucket]:
            return MOVE_VETOED
        self.tables.table_write(bucket, member)
        self.rebalancer.table_write(bucket, member)
        return MOVE_COMMITTED

    def rebalance(self):
        """Fold once and run every visit with the activity as it stands."""
        self.rebalancer.fold()
        results = []
        for group in range(GROUPS):
            if self.rebalancer.groups[group][1] == 0:
                continue
            choice, _ = self.rebalancer.visit(group, lambda bucket: self.activity[bucket])
            if choice is None:
                continue
            bucket, target, source = choice
            results.append((group, bucket, target, source, self.move(bucket, target)))
        return results
