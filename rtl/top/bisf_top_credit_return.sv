module bisf_top_credit_return #(
  parameter int INITIAL = 8,
  parameter int LANES   = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] freed,
  output logic [LANES-1:0] credit
);

  localparam int OWED_BITS = $clog2(INITIAL + 1);

  logic [OWED_BITS-1:0] owed_q [LANES];
  logic [LANES-1:0]     credit_q;

  // a freed entry is returned at once, an initial credit still owed waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        owed_q[lane] <= OWED_BITS'(INITIAL);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit_q[lane] <= freed[lane] || owed_q[lane] != '0;
        if (!freed[lane] && owed_q[lane] != '0) begin
          owed_q[lane] <= owed_q[lane] - 1'b1;
        end
      end
    end
  end

  assign credit = credit_q;

endmodule
