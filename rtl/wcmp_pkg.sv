// Engine-wide types and codes
package wcmp_pkg;

  // field widths
  localparam int KEY_W = 320;
  localparam int GROUP_W = 8;
  localparam int TAG_W = 12;
  localparam int MEMBER_W = 8;
  localparam int STATUS_W = 2;
  localparam int BUCKET_W = 12;
  localparam int LOAD_W = 16;
  localparam int HASH_W = 32;
  localparam int COUNT_W = 13;
  localparam int MEMBERS = 256;
  localparam int GROUPS = 256;
  localparam int BUCKETS = 4096;

  // key layout for symmetric hashing
  localparam int ADDR_A_LSB = 0;
  localparam int ADDR_B_LSB = 128;
  localparam int ADDR_W = 128;
  localparam int PORT_A_LSB = 256;
  localparam int PORT_B_LSB = 272;
  localparam int PORT_W = 16;

  // descriptor word
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_COUNT_LSB = 12;
  localparam int DESC_FALLBACK_LSB = 25;
  localparam int DESC_SYM_BIT = 33;
  localparam int DESC_W = 34;

  // lookup result status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_SUBST = 2'd1;
  localparam logic [1:0] STATUS_FALLBACK = 2'd2;
  localparam logic [1:0] STATUS_NONE = 2'd3;

  // slice control bus operations
  localparam int CTL_OP_W = 3;
  localparam logic [2:0] CTL_TABLE_WR = 3'd0;
  localparam logic [2:0] CTL_DESC_WR = 3'd1;
  localparam logic [2:0] CTL_LIVE_WR = 3'd2;
  localparam logic [2:0] CTL_ACT_RD = 3'd3;
  localparam logic [2:0] CTL_EPOCH_CLR = 3'd4;
  localparam logic [2:0] CTL_LOCK = 3'd5;
  localparam logic [2:0] CTL_DECIDE = 3'd6;
  localparam int CTL_ADDR_W = 12;
  localparam int CTL_DATA_W = 34;

  // rebalancer copy bus operations
  localparam int RB_OP_W = 3;
  localparam logic [2:0] RB_TABLE_WR = 3'd0;
  localparam logic [2:0] RB_DESC_WR = 3'd1;
  localparam logic [2:0] RB_LIVE_WR = 3'd2;
  localparam logic [2:0] RB_WEIGHT_WR = 3'd3;
  localparam logic [2:0] RB_CONFIG_WR = 3'd4;

  // rebalancer configuration registers (RB_CONFIG_WR address)
  localparam logic [11:0] RB_CFG_CTRL = 12'd0;
  localparam logic [11:0] RB_CFG_INTERVAL = 12'd1;
  localparam logic [11:0] RB_CFG_TOLERANCE = 12'd2;

  // move results returned to the rebalancer
  localparam logic [1:0] MOVE_COMMITTED = 2'd0;
  localparam logic [1:0] MOVE_VETOED = 2'd1;
  localparam logic [1:0] MOVE_STALE = 2'd2;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int REB_SCAN_CHAINS = 48;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int PCLK_SCAN_CHAINS = 2;
  localparam int ENGINE_SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + REB_SCAN_CHAINS + TOP_SCAN_CHAINS + PCLK_SCAN_CHAINS;

  // rebalancer member read (cfg_op)
  localparam logic [2:0] RB_MEMBER_RD = 3'd5;

  // software operation codes (OP_CMD)
  localparam int CMD_CODE_W = 4;
  localparam logic [3:0] CMD_TABLE_WR = 4'd0;
  localparam logic [3:0] CMD_DESC_WR = 4'd1;
  localparam logic [3:0] CMD_LIVE_WR = 4'd2;
  localparam logic [3:0] CMD_WEIGHT_WR = 4'd3;
  localparam logic [3:0] CMD_ACT_RD = 4'd4;
  localparam logic [3:0] CMD_EPOCH_CLR = 4'd5;
  localparam logic [3:0] CMD_MOVE = 4'd6;
  localparam logic [3:0] CMD_FILL = 4'd7;
  localparam logic [3:0] CMD_MEMBER_RD = 4'd8;
  localparam logic [3:0] CMD_LAST = 4'd8;

  // Internal code for a CTRL, AVG_INTERVAL or TOLERANCE copy to the rebalancer.
  // Software cannot start it, because codes above CMD_LAST end with an error.
  localparam logic [3:0] CMD_CONFIG_WR = 4'd15;

  // APB register byte offsets
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CORE_STATE = 12'h004;
  localparam logic [11:0] OFFSET_CTRL = 12'h010;
  localparam logic [11:0] OFFSET_EPOCH = 12'h014;
  localparam logic [11:0] OFFSET_AVG_INTERVAL = 12'h018;
  localparam logic [11:0] OFFSET_TOLERANCE = 12'h01C;
  localparam logic [11:0] OFFSET_OP_ADDR = 12'h020;
  localparam logic [11:0] OFFSET_OP_DATA0 = 12'h024;
  localparam logic [11:0] OFFSET_OP_DATA1 = 12'h028;
  localparam logic [11:0] OFFSET_OP_CMD = 12'h02C;
  localparam logic [11:0] OFFSET_RESULT_LO = 12'h030;
  localparam logic [11:0] OFFSET_RESULT_HI = 12'h034;
  localparam logic [11:0] OFFSET_MOVE_STATUS = 12'h038;
  localparam logic [11:0] OFFSET_MOVE_COUNT = 12'h03C;
  localparam logic [11:0] OFFSET_LANE_LOOKUPS = 12'h040;
  localparam logic [11:0] OFFSET_LAST = 12'h07C;
  localparam logic [31:0] ENGINE_ID = 32'h57434D50;

  // lanes of the engine
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 2;
  localparam int ENGINE_LANES = SLICES * LANES_PER_SLICE;

endpackage
