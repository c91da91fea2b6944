module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [45:0] mem [32];

  // +stuck_tracker=PATH: the last bit of the last word of the macro at PATH stores one,
  // a cell that no function uses and only the memory BIST finds
  logic [45:0] stuck_cell;
  string cell_path = $sformatf("%m");
  string target;

  initial begin
    stuck_cell = '0;
    if ($value$plusargs("stuck_tracker=%s", target) && cell_path.len() >= target.len()
        && cell_path.substr(cell_path.len() - target.len(), cell_path.len() - 1) == target) begin
      stuck_cell[45] = 1'b1;
    end
  end

  // a write replaces the word, and the read port returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | ((addr_in == 5'd31) ? stuck_cell : 46'd0);
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
