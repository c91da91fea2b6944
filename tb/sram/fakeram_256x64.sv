module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [256];

  // +stuck_way=PATH: the last bit of the last word of the macro at PATH stores one,
  // one of the valid flag's four copies, whose flip changes no function, so that
  // only the memory BIST finds it
  logic [63:0] stuck_cell;
  string cell_path = $sformatf("%m");
  string target;

  // a flattened netlist may escape the macro's name or prefix it with u_ once
  // more, which the comparison leaves out
  function automatic string plain_path(string path);
    string plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
      if (plain.len() >= 4 && plain.substr(plain.len() - 4, plain.len() - 1) == "u_u_") begin
        plain = plain.substr(0, plain.len() - 3);
      end
    end
    return plain;
  endfunction

  initial begin
    stuck_cell = '0;
    cell_path = plain_path(cell_path);
    if ($value$plusargs("stuck_way=%s", target) && cell_path.len() >= target.len()
        && cell_path.substr(cell_path.len() - target.len(), cell_path.len() - 1) == target) begin
      stuck_cell[63] = 1'b1;
    end
  end

  // a write replaces the word, and the read port returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | ((addr_in == 8'd255) ? stuck_cell : 64'd0);
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
