module bisf_top_response (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     epoch,
  input  logic [7:0]     birsp_valid,
  input  logic [7:0]     birsp_opcode,
  input  logic [31:0]    birsp_host,
  input  logic [87:0]    birsp_bitag,
  output logic [7:0]     birsp_credit,
  output logic [7:0][7:0] rsp_valid,
  output logic [7:0]     rsp_opcode,
  output logic [31:0]    rsp_host,
  output logic [47:0]    rsp_tracker,
  output logic [15:0]    stale_responses
);

  logic [7:0]      valid_q;
  logic [7:0]      opcode_q;
  logic [31:0]     host_q;
  logic [7:0][10:0] bitag_q;
  logic [7:0]      current;
  logic [7:0][7:0] route;
  logic [7:0][7:0] rsp_valid_q;
  logic [7:0]      rsp_opcode_q;
  logic [31:0]     rsp_host_q;
  logic [47:0]     rsp_tracker_q;
  logic [7:0]      stale_q;
  logic [3:0]      stale_sum;
  logic [3:0]      stale_sum_q;
  logic [16:0]     stale_total;
  logic [15:0]     stale_count_q;

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= birsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    opcode_q <= birsp_opcode;
    host_q   <= birsp_host;
    bitag_q  <= birsp_bitag;
  end

  // epoch check and routing by the slice field
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      current[lane] = valid_q[lane] && bitag_q[lane][10:9] == epoch;
    end
    for (int s = 0; s < 8; s++) begin
      for (int lane = 0; lane < 8; lane++) begin
        route[s][lane] = current[lane] && bitag_q[lane][8:6] == 3'(s);
      end
    end
  end

  // broadcast to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      stale_q     <= '0;
    end else begin
      rsp_valid_q <= route;
      stale_q     <= valid_q & ~current;
    end
  end

  always_ff @(posedge clk) begin
    rsp_opcode_q <= opcode_q;
    rsp_host_q   <= host_q;
    for (int lane = 0; lane < 8; lane++) begin
      rsp_tracker_q[6*lane +: 6] <= bitag_q[lane][5:0];
    end
  end

  assign rsp_valid   = rsp_valid_q;
  assign rsp_opcode  = rsp_opcode_q;
  assign rsp_host    = rsp_host_q;
  assign rsp_tracker = rsp_tracker_q;

  // stale response count, saturating
  always_comb begin
    stale_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      stale_sum = stale_sum + 4'(stale_q[lane]);
    end
  end

  assign stale_total = {1'b0, stale_count_q} + 17'(stale_sum_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_sum_q   <= '0;
      stale_count_q <= '0;
    end else begin
      stale_sum_q   <= stale_sum;
      stale_count_q <= stale_total[16] ? 16'hffff : stale_total[15:0];
    end
  end

  assign stale_responses = stale_count_q;

  // one credit per lane, returned the cycle after the response is taken
  bisf_top_credit_return #(
    .INITIAL (4),
    .LANES   (8)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .freed  (birsp_valid),
    .credit (birsp_credit)
  );

endmodule
