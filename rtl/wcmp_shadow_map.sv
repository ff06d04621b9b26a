// Shadow bucket map
module wcmp_shadow_map
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // TABLE_WR copies, one a cycle at most
  input  logic                write_valid,
  input  logic [BUCKET_W-1:0] write_bucket,
  input  logic [MEMBER_W-1:0] write_member,

  // word reads for the visit
  input  logic                read_request,
  input  logic [8:0]          read_word,
  output logic                read_valid,
  output logic [63:0]         read_data
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_MERGE
  } flush_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_RETURN
  } read_t;

  flush_t      flush_state;
  read_t       read_state;
  logic        collect_valid;
  logic [8:0]  collect_word;
  logic [63:0] collect_data;
  logic [7:0]  collect_mask;
  logic [8:0]  flush_word;
  logic [63:0] flush_data;
  logic [7:0]  flush_mask;
  logic [8:0]  write_word;
  logic [2:0]  write_byte;
  logic        same_word;
  logic        handoff;
  logic        read_issue;
  logic        busy;
  logic [1:0]  port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wd;
  logic        port_bank;
  logic        data_bank;
  logic [63:0] rd_low;
  logic [63:0] rd_high;
  logic [63:0] rd_selected;
  logic [63:0] merged;

  // Words 0 to 255 are in the low macro and 256 to 511 in the high one.
  wcmp_ram256x64 u_ram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0]),
    .we      (port_we),
    .addr    (port_addr),
    .wd      (port_wd),
    .rd      (rd_low)
  );

  wcmp_ram256x64 u_ram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1]),
    .we      (port_we),
    .addr    (port_addr),
    .wd      (port_wd),
    .rd      (rd_high)
  );

  // Collect the writes to one word, since a fill writes a bucket a cycle and the macro has
  // no write mask. The word goes to the flush as soon as a cycle brings no write to it.
  assign write_word = write_bucket[11:3];
  assign write_byte = write_bucket[2:0];
  assign same_word = write_valid && collect_valid && write_word == collect_word;
  assign handoff = collect_valid && !same_word && flush_state == FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid <= 1'b0;
    end else if (write_valid) begin
      collect_valid <= 1'b1;
    end else if (handoff) begin
      collect_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      collect_data[8*write_byte +: 8] <= write_member;
      if (same_word) begin
        collect_mask[write_byte] <= 1'b1;
      end else begin
        collect_word <= write_word;
        collect_mask <= 8'd1 << write_byte;
      end
    end
  end

  // A new word can only arrive while the flush is idle, because writes to three words never
  // come within the three cycles of one flush. The check starts once a reset has been seen
  // and stops in shift, since the registers start from any state at power-up and after shift.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && write_valid && collect_valid && !same_word) begin
      assert (flush_state == FLUSH_IDLE);
    end
  end
`endif

  // read, merge and write back one word
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (handoff) begin
            flush_state <= FLUSH_READ;
          end
        end
        FLUSH_READ: begin
          flush_state <= FLUSH_MERGE;
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      flush_word <= collect_word;
      flush_data <= collect_data;
      flush_mask <= collect_mask;
    end
  end

  // select the macro that was read last
  assign rd_selected = data_bank ? rd_high : rd_low;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged[8*b +: 8] = flush_mask[b] ? flush_data[8*b +: 8] : rd_selected[8*b +: 8];
    end
  end

  // Serve a visit read only with no write pending, so it sees every write received.
  assign busy = write_valid || collect_valid || flush_state != FLUSH_IDLE;
  assign read_issue = read_request && !busy && read_state == READ_IDLE && !read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_state == READ_RETURN;
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          read_state <= READ_RETURN;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_RETURN) begin
      read_data <= rd_selected;
    end
  end

  // drive the macro ports
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= 2'b00;
      port_we <= 1'b0;
    end else if (handoff) begin
      port_ce <= collect_word[8] ? 2'b10 : 2'b01;
      port_we <= 1'b0;
    end else if (flush_state == FLUSH_MERGE) begin
      port_ce <= flush_word[8] ? 2'b10 : 2'b01;
      port_we <= 1'b1;
    end else if (read_issue) begin
      port_ce <= read_word[8] ? 2'b10 : 2'b01;
      port_we <= 1'b0;
    end else begin
      port_ce <= 2'b00;
      port_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      port_addr <= collect_word[7:0];
      port_bank <= collect_word[8];
    end else if (flush_state == FLUSH_MERGE) begin
      port_addr <= flush_word[7:0];
      port_bank <= flush_word[8];
      port_wd <= merged;
    end else if (read_issue) begin
      port_addr <= read_word[7:0];
      port_bank <= read_word[8];
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= port_bank;
  end

endmodule
