module bisf_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [15:0] bist_cycles,
  input  logic [15:0] stale_responses,
  input  logic [1:0]  epoch,
  input  logic [7:0]  init_done,
  input  logic [7:0]  idle
);

  localparam logic [7:0] BIST_CONTROL    = 8'h00;
  localparam logic [7:0] BIST_CYCLES     = 8'h01;
  localparam logic [7:0] STALE_RESPONSES = 8'h02;
  localparam logic [7:0] EPOCH           = 8'h03;
  localparam logic [7:0] UNIT_STATUS     = 8'h04;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  // only bit 0 of BIST_CONTROL is writable
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reg_rdata;
  logic        reg_error;

  // hop 0 of the ring
  bisf_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // register map; the macro fail bits stay in the slices, so failed reads 0
  always_comb begin
    reg_rdata = 16'h0000;
    reg_error = 1'b0;
    case (reg_addr)
      BIST_CONTROL: begin
        reg_rdata = {13'h0000, bist_refused, bist_done, bist_running};
      end
      BIST_CYCLES: begin
        reg_rdata = bist_cycles;
        reg_error = reg_write;
      end
      STALE_RESPONSES: begin
        reg_rdata = stale_responses;
        reg_error = reg_write;
      end
      EPOCH: begin
        reg_rdata = {14'h0000, epoch};
        reg_error = reg_write;
      end
      UNIT_STATUS: begin
        reg_rdata = {idle, init_done};
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

  assign bist_start = reg_valid && reg_write && reg_addr == BIST_CONTROL && reg_wdata[0];

endmodule
