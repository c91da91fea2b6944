module bisf_top_ring_end (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic        data_flit_q;
  logic        unanswered_q;
  logic        valid_q;
  logic [15:0] data_q;

  // a request that passed every node comes back as an error response with data 0
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_flit_q  <= 1'b0;
      unanswered_q <= 1'b0;
      valid_q      <= 1'b0;
      data_q       <= '0;
    end else begin
      valid_q <= in_valid;
      data_q  <= '0;
      if (in_valid) begin
        data_flit_q <= !data_flit_q;
        if (!data_flit_q) begin
          unanswered_q <= !in_data[15];
          data_q       <= in_data[15] ? in_data : {1'b1, in_data[14], 1'b1, in_data[12:0]};
        end else begin
          data_q <= unanswered_q ? 16'h0000 : in_data;
        end
      end
    end
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
