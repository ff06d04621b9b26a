// Testbench clock source
module wcmp_tb_clock (
  input  longint period_fs,
  input  longint first_fs,
  output logic   clock
);

  timeunit 1fs;
  timeprecision 1fs;

  // Keep whole femtoseconds so that rising edges fall exactly at first_fs + k * period_fs
  initial begin
    clock = 1'b0;
    wait (period_fs > 0);
    #(first_fs);
    forever begin
      clock = 1'b1;
      #(period_fs / 2);
      clock = 1'b0;
      #(period_fs - period_fs / 2);
    end
  end

endmodule
