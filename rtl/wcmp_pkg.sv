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
  localparam int REB_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int PCLK_SCAN_CHAINS = 2;
  localparam int ENGINE_SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + REB_SCAN_CHAINS + TOP_SCAN_CHAINS + PCLK_SCAN_CHAINS;

endpackage
