module bisf_top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_port_n,
  output logic ring_top_rst_n,
  output logic ring_port_n,
  output logic slice_rst_n,
  output logic slice_ring_rst_n
);

  logic core_sync_n;
  logic ring_sync_n;
  logic core_stage_q;
  logic core_slice_q;
  logic ring_stage_q;
  logic ring_slice_q;

  bisf_reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  bisf_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_n)
  );

  // reset pipeline, top first, slices one cycle later
  always_ff @(posedge clk) begin
    core_stage_q <= core_sync_n;
    core_slice_q <= core_stage_q;
  end

  // the extra stage keeps ring_in ignored for three ring_clk cycles after release
  always_ff @(posedge ring_clk) begin
    ring_stage_q <= ring_sync_n;
    ring_slice_q <= ring_stage_q;
  end

  // the synchronizer outputs fall with the reset pins and hold the ports quiet
  // until the registers behind them have been reset
  assign core_port_n      = core_sync_n;
  assign ring_port_n      = ring_sync_n;
  assign core_rst_n       = core_stage_q;
  assign slice_rst_n      = core_slice_q;
  assign ring_top_rst_n   = ring_stage_q;
  assign slice_ring_rst_n = ring_slice_q;

endmodule
