module bisf_round_robin #(
  parameter int N = 40
) (
  input  logic [N-1:0]         request,
  input  logic [$clog2(N)-1:0] last,
  output logic                 found,
  output logic [$clog2(N)-1:0] index
);

  // requests above the last grant go first, then the rest from the bottom
  logic [N-1:0] upper;
  logic upper_found;
  logic [$clog2(N)-1:0] upper_index;
  logic lower_found;
  logic [$clog2(N)-1:0] lower_index;

  for (genvar i = 0; i < N; i++) begin : g_upper
    assign upper[i] = request[i] & (i > int'(last));
  end

  bisf_alloc_tree #(
    .N (N)
  ) u_upper (
    .free  (upper),
    .found (upper_found),
    .index (upper_index)
  );

  bisf_alloc_tree #(
    .N (N)
  ) u_lower (
    .free  (request),
    .found (lower_found),
    .index (lower_index)
  );

  assign found = lower_found;
  assign index = upper_found ? upper_index : lower_index;

endmodule
