// Lane activity copy
module wcmp_activity
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                hit,
  input  logic [BUCKET_W-1:0] bucket,
  input  logic                epoch_clear,
  input  logic                read_enable,
  input  logic [5:0]          read_word,
  output logic [63:0]         read_data,
  output logic                read_stale
);

  logic [63:0] stale;
  logic [63:0] bit_select;
  logic [63:0] word_select;
  logic word_stale;

  // decode the hit bucket
  assign bit_select = 64'd1 << bucket[5:0];
  assign word_select = 64'd1 << bucket[11:6];
  assign word_stale = stale[bucket[11:6]] | epoch_clear;

  // stale words, cleared by their first hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '1;
    end else if (epoch_clear) begin
      stale <= ~({64{hit}} & word_select);
    end else if (hit) begin
      stale <= stale & ~word_select;
    end
  end

  logic write_clk;
  logic write_enable;
  logic write_full;
  logic [5:0] write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  wcmp_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (hit),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  // write port, one hit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= hit;
    end
  end

  // a stale word is written whole
  always_ff @(posedge write_clk) begin
    write_full <= word_stale;
    write_word <= bucket[11:6];
    write_data <= bit_select;
    write_mask <= bit_select | {64{word_stale}};
  end

  logic pending_full;

  // the full write of this edge is not yet in the macro
  assign pending_full = write_enable & write_full & (write_word == read_word);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_stale <= stale[read_word] | pending_full;
    end
  end

  wcmp_rf64x64 u_activity (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
