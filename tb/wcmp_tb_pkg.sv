// Engine testbench types and functions
package wcmp_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CORE_STATE = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_EPOCH = 12'h014;
  localparam logic [11:0] REG_AVG_INTERVAL = 12'h018;
  localparam logic [11:0] REG_TOLERANCE = 12'h01C;
  localparam logic [11:0] REG_OP_ADDR = 12'h020;
  localparam logic [11:0] REG_OP_DATA0 = 12'h024;
  localparam logic [11:0] REG_OP_DATA1 = 12'h028;
  localparam logic [11:0] REG_OP_CMD = 12'h02C;
  localparam logic [11:0] REG_RESULT_LO = 12'h030;
  localparam logic [11:0] REG_RESULT_HI = 12'h034;
  localparam logic [11:0] REG_MOVE_STATUS = 12'h038;
  localparam logic [11:0] REG_MOVE_COUNT = 12'h03C;
  localparam logic [11:0] REG_LANE_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_LANE_SUBST = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h57434D50;

  // operation codes
  localparam int OP_TABLE_WR = 0;
  localparam int OP_DESC_WR = 1;
  localparam int OP_LIVE_WR = 2;
  localparam int OP_WEIGHT_WR = 3;
  localparam int OP_ACT_RD = 4;
  localparam int OP_EPOCH_CLR = 5;
  localparam int OP_MOVE = 6;
  localparam int OP_FILL = 7;
  localparam int OP_MEMBER_RD = 8;

  // lookup status and move results
  localparam int ST_HIT = 0;
  localparam int ST_SUBST = 1;
  localparam int ST_FALLBACK = 2;
  localparam int ST_NONE = 3;
  localparam int MOVE_COMMITTED = 0;
  localparam int MOVE_VETOED = 1;
  localparam int MOVE_STALE = 2;

  localparam int LANES = 8;
  localparam int LATENCY = 9;
  localparam int LOCK_TO_WRITE = 7;
  localparam int SERVE_EDGE = 8;

  // script steps written by the vector generator
  localparam int STEP_END = 8'h00;
  localparam int STEP_CORE_OP = 8'h01;
  localparam int STEP_REG_WR = 8'h02;
  localparam int STEP_REG_EXPECT = 8'h03;
  localparam int STEP_LOOKUP = 8'h04;
  localparam int STEP_HASH = 8'h06;
  localparam int STEP_FLUSH = 8'h07;
  localparam int STEP_SAMPLES = 8'h08;
  localparam int STEP_FOLD = 8'h09;
  localparam int STEP_MEMBER_EXPECT = 8'h0A;
  localparam int STEP_WAIT = 8'h0B;
  localparam int STEP_MOVE_EXPECT = 8'h0C;
  localparam int STEP_CHECK_RANGE = 8'h0E;
  localparam int STEP_SAMPLE_FLUSH = 8'h0F;
  localparam int STEP_REG_WR_ERROR = 8'h11;
  localparam int STEP_REG_RD_ERROR = 8'h12;
  localparam int STEP_SW_MOVE = 8'h13;
  localparam int STEP_LABEL = 8'h14;
  localparam int STEP_COUNTERS = 8'h15;

  // revisions: 0 unknown, 1 base, 2 final
  localparam int REV_UNKNOWN = 0;
  localparam int REV_BASE = 1;
  localparam int REV_FINAL = 2;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  typedef struct packed {
    logic [11:0] base;
    logic [12:0] count;
    logic [7:0] fallback;
    logic symmetric;
  } descriptor_t;

  function automatic descriptor_t unpack_descriptor(logic [33:0] word);
    descriptor_t descriptor;
    descriptor.base = word[11:0];
    descriptor.count = word[24:12];
    descriptor.fallback = word[32:25];
    descriptor.symmetric = word[33];
    return descriptor;
  endfunction

  function automatic logic [33:0] pack_descriptor(int base, int count, int fallback, bit symmetric);
    logic [33:0] word;
    word[11:0] = base[11:0];
    word[24:12] = count[12:0];
    word[32:25] = fallback[7:0];
    word[33] = symmetric;
    return word;
  endfunction

  // Reference hash, one bit at a time, bit 319 first
  function automatic logic [31:0] crc_bits(logic [319:0] key);
    logic [31:0] crc = 32'h0;
    for (int position = 319; position >= 0; position--) begin
      logic feedback = crc[31] ^ key[position];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [319:0] symmetric_key(logic [319:0] key);
    logic [143:0] side_a = {key[127:0], key[271:256]};
    logic [143:0] side_b = {key[255:128], key[287:272]};
    logic [319:0] swapped = key;
    if (side_a > side_b) begin
      swapped[127:0] = key[255:128];
      swapped[255:128] = key[127:0];
      swapped[271:256] = key[287:272];
      swapped[287:272] = key[271:256];
    end
    return swapped;
  endfunction

  function automatic int bucket_index(logic [31:0] hash, descriptor_t descriptor);
    int offset = int'((longint'(hash[15:0]) * longint'(descriptor.count)) >> 16);
    return (int'(descriptor.base) + offset) % 4096;
  endfunction

  function automatic bit in_range(int bucket, descriptor_t descriptor);
    return ((bucket - int'(descriptor.base) + 4096) % 4096) < int'(descriptor.count);
  endfunction

  function automatic int fill_member(int first, int member_count, int position);
    int modulus = (member_count == 0) ? 1 : member_count;
    return (first + position % modulus) % 256;
  endfunction

  // Smallest 16-bit hash whose scaled offset is the wanted one
  function automatic logic [15:0] hash_for_offset(int offset, int count);
    longint low = (longint'(offset) * 65536 + count - 1) / count;
    return low[15:0];
  endfunction

endpackage
