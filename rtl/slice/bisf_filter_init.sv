module bisf_filter_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_req,

  output logic       busy,
  output logic [7:0] addr,
  output logic       done,
  output logic       credit_init
);

  // every set is written invalid after reset and on request
  logic running;
  logic [7:0] count;
  logic after_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b1;
      count <= '0;
      after_reset <= 1'b1;
      credit_init <= 1'b0;
    end else begin
      credit_init <= 1'b0;
      if (running) begin
        count <= count + 8'd1;
        if (count == 8'hff) begin
          running <= 1'b0;
          after_reset <= 1'b0;
          credit_init <= after_reset;
        end
      end else if (init_req) begin
        running <= 1'b1;
        count <= '0;
      end
    end
  end

  assign busy = running;
  assign addr = count;
  assign done = ~running;

endmodule
