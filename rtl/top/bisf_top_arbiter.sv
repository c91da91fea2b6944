module bisf_top_arbiter #(
  parameter int N         = 8,
  parameter int SPEND     = 1,
  parameter bit ALTERNATE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         credit,
  output logic [N-1:0] grant
);

  logic         credit_q;
  logic [7:0]   credits_q;
  logic [7:0]   credits_next;
  logic         one_grant_q;
  logic         two_grants_q;
  logic         granted;
  logic [N-1:0] grant_q;
  logic [N-1:0] after_q;
  logic [N-1:0] after_grant;
  logic [N-1:0] after;
  logic         allow;
  logic [N-1:0] eligible;
  logic [N-1:0] upper;
  logic [N-1:0] upper_first;
  logic [N-1:0] eligible_first;
  logic [N-1:0] pick;
  logic         upper_seen;
  logic         eligible_seen;
  logic         passed;

  // a grant's credits leave the count a cycle later, so a grant in the last
  // cycle needs credits for two
  assign granted      = grant_q != '0;
  assign credits_next = credits_q + 8'(credit_q) - (granted ? 8'(SPEND) : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= 1'b0;
      credits_q    <= 8'd0;
      one_grant_q  <= 1'b0;
      two_grants_q <= 1'b0;
    end else begin
      credit_q     <= credit;
      credits_q    <= credits_next;
      one_grant_q  <= credits_next >= 8'(SPEND);
      two_grants_q <= credits_next >= 8'(2 * SPEND);
    end
  end

  // the last winner's request is one cycle stale, so it sits out a cycle, and
  // with ALTERNATE every grant is followed by an empty cycle
  assign allow    = granted ? two_grants_q && !ALTERNATE : one_grant_q;
  assign eligible = allow ? request & ~grant_q : '0;

  // round robin from the slice after the last winner
  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_grant[i] = passed;
      passed         = passed || grant_q[i];
    end
  end

  assign after = granted ? after_grant : after_q;
  assign upper = eligible & after;

  always_comb begin
    upper_seen    = 1'b0;
    eligible_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      upper_first[i]    = upper[i] && !upper_seen;
      eligible_first[i] = eligible[i] && !eligible_seen;
      upper_seen        = upper_seen || upper[i];
      eligible_seen     = eligible_seen || eligible[i];
    end
  end

  assign pick = upper_seen ? upper_first : eligible_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      after_q <= '0;
    end else begin
      grant_q <= pick;
      after_q <= after;
    end
  end

  assign grant = grant_q;

endmodule
