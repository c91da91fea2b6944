module bisf_secded_encode (
  input  logic [52:0] data,
  output logic [63:0] word
);

  // hamming position of each data bit: 3, 5, 6, 7, 9, ... skipping powers of two
  function automatic logic [5:0] position(input int index);
    int count;
    position = '0;
    count = 0;
    for (int p = 3; p < 64; p = p + 1) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          position = 6'(p);
        end
        count = count + 1;
      end
    end
  endfunction

  function automatic logic [52:0] covered_bits(input logic [2:0] bit_index);
    logic [5:0] pos;
    covered_bits = '0;
    for (int i = 0; i < 53; i = i + 1) begin
      pos = position(i);
      covered_bits[i] = pos[bit_index];
    end
  endfunction

  // data bits that reach the overall parity an odd number of times
  function automatic logic [52:0] odd_weight();
    odd_weight = '0;
    for (int i = 0; i < 53; i = i + 1) begin
      odd_weight[i] = ~(^position(i));
    end
  endfunction

  logic [6:0] check;

  for (genvar j = 0; j < 6; j++) begin : g_hamming
    localparam logic [52:0] COVER = covered_bits(3'(j));
    assign check[j] = ^(data & COVER);
  end

  localparam logic [52:0] OVERALL = odd_weight();

  assign check[6] = ^(data & OVERALL);

  // bits 63:60 carry no code: four copies of the valid flag (state not I) as
  // written, which a double-bit error in the coded bits 59:0 leaves intact
  assign word = {{4{data[52:51] != 2'd0}}, check, data};

endmodule
