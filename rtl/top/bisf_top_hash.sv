module bisf_top_hash (
  input  logic [45:0] addr,
  output logic [2:0]  slice
);

  always_comb begin
    slice = {2'b00, addr[45]};
    for (int group = 0; group < 15; group++) begin
      slice = slice ^ addr[3*group +: 3];
    end
  end

endmodule
