module bisf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] reset_q;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_q <= 2'b00;
    end else begin
      reset_q <= {reset_q[0], 1'b1};
    end
  end

  // scan controls the reset directly
  assign rst_n = test_mode ? arst_n : reset_q[1];

endmodule
