// Lookup lane
module wcmp_lane
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // request and result
  input  logic                req_valid,
  input  logic [KEY_W-1:0]    req_key,
  input  logic [GROUP_W-1:0]  req_group,
  input  logic [TAG_W-1:0]    req_tag,
  output logic                rsp_valid,
  output logic [MEMBER_W-1:0] rsp_member,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [STATUS_W-1:0] rsp_status,
  output logic                sampled,

  // table and descriptor writes
  input  logic [3:0]          table_write,
  input  logic [6:0]          table_row,
  input  logic [MEMBER_W-1:0] table_member,
  input  logic [7:0]          table_byte,
  input  logic [1:0]          desc_write,
  input  logic [6:0]          desc_row,
  input  logic [DESC_W-1:0]   desc_data,

  // live mask and activity
  input  logic [MEMBERS-1:0]  live,
  input  logic                epoch_clear,
  input  logic                activity_read,
  input  logic [5:0]          activity_word,
  output logic [63:0]         activity_data,
  output logic                activity_stale,

  // move
  input  logic [BUCKET_W-1:0] move_bucket,
  input  logic [MEMBER_W-1:0] move_member,
  input  logic                move_late,
  input  logic                move_commit,
  output logic                move_match
);

  // valid pipeline
  logic valid_0;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic hit_4;
  logic [1:0] desc_read_0;
  logic [3:0] table_read_4;
  logic [BUCKET_W-1:0] index_next;
  logic [COUNT_W-1:0] count_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      hit_4 <= 1'b0;
      desc_read_0 <= '0;
      table_read_4 <= '0;
    end else begin
      valid_0 <= req_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      hit_4 <= valid_3 & (count_3 != '0);
      desc_read_0[0] <= req_valid & ~req_group[7];
      desc_read_0[1] <= req_valid & req_group[7];
      table_read_4[0] <= valid_3 & (index_next[11:10] == 2'd0);
      table_read_4[1] <= valid_3 & (index_next[11:10] == 2'd1);
      table_read_4[2] <= valid_3 & (index_next[11:10] == 2'd2);
      table_read_4[3] <= valid_3 & (index_next[11:10] == 2'd3);
    end
  end

  assign sampled = valid_0;

  // stage clock gates
  logic clk_0;
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;
  logic clk_5;
  logic clk_6;

  wcmp_clock_gate u_gate_0 (
    .clk       (clk),
    .enable    (req_valid),
    .test_mode (test_mode),
    .gclk      (clk_0)
  );

  wcmp_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (valid_0),
    .test_mode (test_mode),
    .gclk      (clk_1)
  );

  wcmp_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .test_mode (test_mode),
    .gclk      (clk_2)
  );

  wcmp_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .test_mode (test_mode),
    .gclk      (clk_3)
  );

  wcmp_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    (valid_3),
    .test_mode (test_mode),
    .gclk      (clk_4)
  );

  wcmp_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (valid_4),
    .test_mode (test_mode),
    .gclk      (clk_5)
  );

  wcmp_clock_gate u_gate_6 (
    .clk       (clk),
    .enable    (valid_5),
    .test_mode (test_mode),
    .gclk      (clk_6)
  );

  // edge 0, request port
  logic [KEY_W-1:0] key_0;
  logic [GROUP_W-1:0] group_0;
  logic [TAG_W-1:0] tag_0;

  always_ff @(posedge clk_0) begin
    key_0 <= req_key;
    group_0 <= req_group;
    tag_0 <= req_tag;
  end

  // stages 1 and 2, hash
  logic [15:0] hash_2;

  wcmp_hash u_hash (
    .clk       (clk),
    .test_mode (test_mode),
    .valid_0   (valid_0),
    .valid_1   (valid_1),
    .key_0     (key_0),
    .hash_2    (hash_2)
  );

  // stages 1 and 2, descriptor
  logic [63:0] desc_data_low;
  logic [63:0] desc_data_high;
  logic desc_select_1;
  logic [TAG_W-1:0] tag_1;

  wcmp_rf128x64 u_desc_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (desc_read_0[0]),
    .read_address  (group_0[6:0]),
    .read_data     (desc_data_low),
    .write_enable  (desc_write[0]),
    .write_address (desc_row),
    .write_data    ({{(64 - DESC_W){1'b0}}, desc_data}),
    .write_mask    ({{(64 - DESC_W){1'b0}}, {DESC_W{1'b1}}})
  );

  wcmp_rf128x64 u_desc_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (desc_read_0[1]),
    .read_address  (group_0[6:0]),
    .read_data     (desc_data_high),
    .write_enable  (desc_write[1]),
    .write_address (desc_row),
    .write_data    ({{(64 - DESC_W){1'b0}}, desc_data}),
    .write_mask    ({{(64 - DESC_W){1'b0}}, {DESC_W{1'b1}}})
  );

  always_ff @(posedge clk_1) begin
    desc_select_1 <= group_0[7];
    tag_1 <= tag_0;
  end

  logic [DESC_W-1:0] desc_word;
  logic [DESC_SYM_BIT-1:0] desc_2;
  logic [TAG_W-1:0] tag_2;

  assign desc_word = desc_select_1 ? desc_data_high[DESC_W-1:0] : desc_data_low[DESC_W-1:0];

  always_ff @(posedge clk_2) begin
    desc_2 <= desc_word[DESC_SYM_BIT-1:0];
    tag_2 <= tag_1;
  end

  // stages 3 and 4, bucket index
  logic [BUCKET_W-1:0] base_3;
  logic [MEMBER_W-1:0] fallback_3;
  logic [TAG_W-1:0] tag_3;
  logic [BUCKET_W-1:0] index_4;

  always_ff @(posedge clk_3) begin
    base_3 <= desc_2[DESC_BASE_LSB +: BUCKET_W];
    count_3 <= desc_2[DESC_COUNT_LSB +: COUNT_W];
    fallback_3 <= desc_2[DESC_FALLBACK_LSB +: MEMBER_W];
    tag_3 <= tag_2;
  end

  wcmp_scale u_scale (
    .clk        (clk),
    .test_mode  (test_mode),
    .valid_2    (valid_2),
    .valid_3    (valid_3),
    .hash_2     (hash_2),
    .count_2    (desc_2[DESC_COUNT_LSB +: COUNT_W]),
    .base_3     (base_3),
    .index_next (index_next),
    .index_4    (index_4)
  );

  logic [BUCKET_W-1:0] base_4;
  logic [BUCKET_W-1:0] last_4;
  logic [MEMBER_W-1:0] fallback_4;
  logic [TAG_W-1:0] tag_4;
  logic [6:0] table_row_4 [4];

  // last bucket of the group's range
  always_ff @(posedge clk_4) begin
    base_4 <= base_3;
    last_4 <= base_3 + count_3[BUCKET_W-1:0] - 12'd1;
    fallback_4 <= fallback_3;
    tag_4 <= tag_3;
  end

  // one row address copy beside each bucket macro
  always_ff @(posedge clk_4) begin
    for (int m = 0; m < 4; m++) begin
      table_row_4[m] <= index_next[9:3];
    end
  end

  // edge 5, activity write of the hashed bucket
  wcmp_activity u_activity (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .hit         (valid_3 & (count_3 != '0)),
    .bucket      (index_next),
    .epoch_clear (epoch_clear),
    .read_enable (activity_read),
    .read_word   (activity_word),
    .read_data   (activity_data),
    .read_stale  (activity_stale)
  );

  // stage 5, move compare
  assign move_match = hit_4 & (index_4 == move_bucket);

  // stage 5, buckets of the word in the group's range
  logic [BUCKET_W-1:0] offset;
  logic [BUCKET_W-1:0] remaining;
  logic [7:1] ahead;
  logic [7:1] behind;
  logic [7:1] range;

  assign offset = index_4 - base_4;
  assign remaining = last_4 - index_4;

  always_comb begin
    for (int d = 1; d < 8; d++) begin
      ahead[d] = (remaining >= BUCKET_W'(d)) | (offset >= BUCKET_W'(BUCKETS - d));
      behind[d] = (offset >= BUCKET_W'(d)) | (remaining >= BUCKET_W'(BUCKETS - d));
    end
    for (int q = 1; q < 8; q++) begin
      if (32'(index_4[2:0]) + q < 8) begin
        range[q] = ahead[q];
      end else begin
        range[q] = behind[8 - q];
      end
    end
  end

  logic [2:0] position_5;
  logic [1:0] macro_5;
  logic [7:1] range_5;
  logic late_5;
  logic [MEMBER_W-1:0] new_member_5;
  logic none_5;
  logic [MEMBER_W-1:0] fallback_5;
  logic [TAG_W-1:0] tag_5;

  always_ff @(posedge clk_5) begin
    position_5 <= index_4[2:0];
    macro_5 <= index_4[11:10];
    range_5 <= range;
    late_5 <= move_late & move_match;
    new_member_5 <= move_member;
    none_5 <= ~hit_4;
    fallback_5 <= fallback_4;
    tag_5 <= tag_4;
  end

  // edges 5 and 6, bucket table
  logic [63:0] table_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_table
    wcmp_rf128x64 u_table (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (table_read_4[m]),
      .read_address  (table_row_4[m]),
      .read_data     (table_data[m]),
      .write_enable  (table_write[m]),
      .write_address (table_row),
      .write_data    ({8{table_member}}),
      .write_mask    ({{8{table_byte[7]}}, {8{table_byte[6]}}, {8{table_byte[5]}}, {8{table_byte[4]}},
                       {8{table_byte[3]}}, {8{table_byte[2]}}, {8{table_byte[1]}}, {8{table_byte[0]}}})
    );
  end

  logic [63:0] word_6;
  logic [2:0] position_6;
  logic [7:1] range_6;
  logic late_6;
  logic [MEMBER_W-1:0] new_member_6;
  logic none_6;
  logic [MEMBER_W-1:0] fallback_6;
  logic [TAG_W-1:0] tag_6;

  always_ff @(posedge clk_6) begin
    word_6 <= table_data[macro_5];
    position_6 <= position_5;
    range_6 <= range_5;
    late_6 <= late_5;
    new_member_6 <= new_member_5;
    none_6 <= none_5;
    fallback_6 <= fallback_5;
    tag_6 <= tag_5;
  end

  // stages 7 to 9
  wcmp_substitute u_substitute (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .live         (live),
    .move_commit  (move_commit),
    .valid_6      (valid_6),
    .word_6       (word_6),
    .position_6   (position_6),
    .range_6      (range_6),
    .late_6       (late_6),
    .new_member_6 (new_member_6),
    .none_6       (none_6),
    .fallback_6   (fallback_6),
    .tag_6        (tag_6),
    .rsp_valid    (rsp_valid),
    .rsp_member   (rsp_member),
    .rsp_tag      (rsp_tag),
    .rsp_status   (rsp_status)
  );

endmodule
