// APB slave
module wcmp_apb
  import wcmp_pkg::*;
(
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   rst_n,

  // APB3
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // crossing to the core
  output logic                   req_start,
  output logic                   req_abort,
  output logic                   req_write,
  output logic [11:0]            req_addr,
  output logic [31:0]            req_wdata,
  input  logic                   req_idle,
  input  logic                   req_done,
  input  logic [31:0]            req_rdata,
  output logic                   core_hold,
  input  logic                   core_ready_pclk,
  input  logic                   core_in_reset_pclk
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t             state;
  logic                   core_reset_clear;
  logic                   core_reset_seen;
  logic                   core_down;
  logic                   hit_id;
  logic                   hit_core_state;
  logic                   hit_core;
  logic                   bad_code;
  logic                   local_access;
  logic                   pready_q;
  logic                   pslverr_q;
  logic [31:0]            prdata_q;
  logic [31:0]            local_data;
  logic                   orphan;

  // Capture a core reset of any length. The synchronizer holds it for at least one pclk
  // edge after the pin rises, and core_hold keeps it until the core's ready has been seen low.
  wcmp_reset_sync u_core_reset_capture (
    .clk       (pclk),
    .rst_n     (rst_n),
    .rst_n_out (core_reset_clear)
  );

  assign core_reset_seen = !core_reset_clear;

  // wait for the core to show its reset
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_hold <= 1'b0;
    end else if (core_reset_seen) begin
      core_hold <= 1'b1;
    end else if (!core_ready_pclk) begin
      core_hold <= 1'b0;
    end
  end

  assign core_down = core_reset_seen || core_hold || !core_ready_pclk;

  // An access phase with no setup phase seen began in an APB reset, so it ends with an error.
  assign orphan = state == APB_IDLE && apb_penable;

  // decode the address
  assign hit_id = apb_paddr == OFFSET_ID;
  assign hit_core_state = apb_paddr == OFFSET_CORE_STATE;
  assign hit_core = apb_paddr[1:0] == 2'b00 && apb_paddr >= OFFSET_CTRL && apb_paddr <= OFFSET_LAST;
  assign bad_code = apb_paddr == OFFSET_OP_CMD && apb_pwrite && apb_pwdata[3:0] > CMD_LAST;
  assign local_access = hit_id || hit_core_state;

  // select the local read data
  always_comb begin
    local_data = '0;
    if (!apb_pwrite && hit_id) begin
      local_data = ENGINE_ID;
    end else if (!apb_pwrite && hit_core_state) begin
      local_data = {30'd0, !core_down, core_reset_seen || core_in_reset_pclk};
    end
  end

  // start a core access
  assign req_start = (state == APB_IDLE || state == APB_START) && apb_psel && !orphan && hit_core && !bad_code
                     && !core_down && req_idle;
  assign req_abort = state == APB_WAIT && core_down;
  assign req_write = apb_pwrite;
  assign req_addr = apb_paddr;
  assign req_wdata = apb_pwdata;

  // Take an access in its setup phase. Local registers, errors, orphaned access phases and
  // accesses while the core is down answer with no wait.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (state)
        APB_IDLE, APB_START: begin
          if (apb_psel) begin
            if (orphan || local_access || !hit_core || bad_code || core_down) begin
              state <= APB_RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= orphan || !local_access;
            end else if (req_idle) begin
              state <= APB_WAIT;
            end else begin
              state <= APB_START;
            end
          end else begin
            state <= APB_IDLE;
          end
        end
        APB_WAIT: begin
          if (core_down) begin
            state <= APB_RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (req_done) begin
            state <= APB_RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
          end
        end
        APB_RESPOND: begin
          state <= APB_IDLE;
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // load the read data for one cycle
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata_q <= '0;
    end else if ((state == APB_IDLE || state == APB_START) && apb_psel && !orphan && local_access) begin
      prdata_q <= local_data;
    end else if (state == APB_WAIT && !core_down && req_done && !apb_pwrite) begin
      prdata_q <= req_rdata;
    end else begin
      prdata_q <= '0;
    end
  end

  // While the APB side is in reset, and on the two edges of its release, every access ends at
  // once with an error. These outputs follow the synchronized reset combinationally for that.
  assign apb_pready = pready_q || !prst_n;
  assign apb_pslverr = pslverr_q || !prst_n;
  assign apb_prdata = prdata_q;

endmodule
