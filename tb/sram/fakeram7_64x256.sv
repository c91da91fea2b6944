module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [64];

  // +stuck_payload=PATH: the last bit of the last word of the macro at PATH stores one,
  // a cell that no function uses and only the memory BIST finds
  logic [255:0] stuck_cell;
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
    if ($value$plusargs("stuck_payload=%s", target) && cell_path.len() >= target.len()
        && cell_path.substr(cell_path.len() - target.len(), cell_path.len() - 1) == target) begin
      stuck_cell[255] = 1'b1;
    end
  end

  // a write replaces the word, and the read port returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | ((addr_in == 6'd63) ? stuck_cell : 256'd0);
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
