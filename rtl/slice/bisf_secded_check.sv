module bisf_secded_check (
  // bits 63:60 are not covered: they hold the valid flag's copies
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]  syndrome
);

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

  for (genvar j = 0; j < 6; j++) begin : g_hamming
    localparam logic [52:0] COVER = covered_bits(3'(j));
    assign syndrome[j] = word[53 + j] ^ (^(word[52:0] & COVER));
  end

  assign syndrome[6] = ^word[59:0];

endmodule
