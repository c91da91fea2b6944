module bisf_slice_regs #(
  parameter int TRACKERS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // access from the ring node, answered in the same cycle
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // bits 15:14 of a write have no register behind them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_rdata,
  output logic        reg_error,

  // status and events
  input  logic        init_busy,
  input  logic        init_done,
  input  logic        idle,
  input  logic        bist_hold,
  input  logic [5:0]  active_count,
  input  logic [1:0]  valid_inc,
  input  logic        valid_dec,
  input  logic [3:0]  ecc_single,
  input  logic [3:0]  ecc_double,
  input  logic [3:0]  protocol_errors,
  input  logic [10:0] bist_fail,
  input  logic        inject_done,

  output logic        inject_armed,
  output logic [5:0]  inject_first,
  output logic [5:0]  inject_second,
  output logic        inject_both,
  output logic [5:0]  tracker_limit,
  output logic [11:0] valid_count
);

  localparam logic [7:0] SLICE_STATUS = 8'h00;
  localparam logic [7:0] VALID_COUNT = 8'h01;
  localparam logic [7:0] ECC_CORRECTED = 8'h02;
  localparam logic [7:0] ECC_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] PROTOCOL_ERRORS = 8'h04;
  localparam logic [7:0] ERR_INJECT = 8'h05;
  localparam logic [7:0] BIST_RESULT = 8'h06;
  localparam logic [7:0] TRACKER_LIMIT = 8'h07;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] add);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(add);
    saturate = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // the count follows its events a cycle later, off the paths that make them
  logic [1:0] valid_inc_q;
  logic valid_dec_q;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic [15:0] protocol_count;
  logic [10:0] bist_result;
  logic write_inject;
  logic write_limit;
  logic [5:0] limit_value;

  assign write_inject = reg_valid & reg_write & (reg_addr == ERR_INJECT);
  assign write_limit = reg_valid & reg_write & (reg_addr == TRACKER_LIMIT);
  assign limit_value = ((reg_wdata[5:0] != '0) && (reg_wdata[5:0] <= 6'(TRACKERS))) ? reg_wdata[5:0] : 6'(TRACKERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_count <= '0;
      valid_inc_q <= '0;
      valid_dec_q <= 1'b0;
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      protocol_count <= '0;
      bist_result <= '0;
      inject_armed <= 1'b0;
      inject_first <= '0;
      inject_second <= '0;
      inject_both <= 1'b0;
      tracker_limit <= 6'(TRACKERS);
    end else begin
      valid_inc_q <= valid_inc;
      valid_dec_q <= valid_dec;
      if (init_busy) begin
        valid_count <= '0;
      end else begin
        valid_count <= valid_count + 12'(valid_inc_q) - 12'(valid_dec_q);
      end
      ecc_corrected <= saturate(ecc_corrected, ecc_single);
      ecc_uncorrectable <= saturate(ecc_uncorrectable, ecc_double);
      protocol_count <= saturate(protocol_count, protocol_errors);
      bist_result <= bist_fail;
      if (write_inject) begin
        inject_armed <= reg_wdata[0];
        inject_first <= reg_wdata[6:1];
        inject_second <= reg_wdata[12:7];
        inject_both <= reg_wdata[13];
      end else if (inject_done) begin
        inject_armed <= 1'b0;
      end
      if (write_limit) begin
        tracker_limit <= limit_value;
      end
    end
  end

  // read mux and access check
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      SLICE_STATUS: begin
        reg_rdata = {2'b00, active_count, 5'd0, bist_hold, idle, init_done};
        reg_error = reg_write;
      end
      VALID_COUNT: begin
        reg_rdata = {4'd0, valid_count};
        reg_error = reg_write;
      end
      ECC_CORRECTED: begin
        reg_rdata = ecc_corrected;
        reg_error = reg_write;
      end
      ECC_UNCORRECTABLE: begin
        reg_rdata = ecc_uncorrectable;
        reg_error = reg_write;
      end
      PROTOCOL_ERRORS: begin
        reg_rdata = protocol_count;
        reg_error = reg_write;
      end
      ERR_INJECT: begin
        reg_rdata = {2'b00, inject_both, inject_second, inject_first, inject_armed};
      end
      BIST_RESULT: begin
        reg_rdata = {5'd0, bist_result};
        reg_error = reg_write;
      end
      TRACKER_LIMIT: begin
        reg_rdata = {10'd0, tracker_limit};
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
