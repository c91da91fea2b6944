module bisf_secded_correct (
  // the check bits act only through the syndrome
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]  syndrome,
  output logic [52:0] data,
  output logic        single,
  // a c++ keyword, harmless here
  /* verilator lint_off SYMRSVDWORD */
  output logic        double
  /* verilator lint_on SYMRSVDWORD */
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

  for (genvar i = 0; i < 53; i++) begin : g_data
    localparam logic [5:0] POSITION = position(i);
    assign data[i] = word[i] ^ (syndrome == {1'b1, POSITION});
  end

  // positions 60 to 63 do not exist, so such a syndrome is at least three errors
  logic beyond_word;

  assign beyond_word = &syndrome[5:2];

  assign single = syndrome[6] & ~beyond_word;

  assign double = syndrome[6] ? beyond_word : |syndrome[5:0];

endmodule
