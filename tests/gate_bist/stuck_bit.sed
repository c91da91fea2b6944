/^  logic \[63:0\] mem \[256\];$/a\
\
  // one read data bit of one macro held at a fixed value\
  localparam string STUCK_MACRO = "u_slice_3.u_way_5.u_mem";\
  localparam int STUCK_BIT = 17;\
  localparam logic STUCK_VALUE = 1'b1;\
  string path = $sformatf("%m");\
  logic [63:0] stuck_mask;\
  initial begin\
    stuck_mask = '0;\
    if (path.len() >= STUCK_MACRO.len() && path.substr(path.len() - STUCK_MACRO.len(), path.len() - 1) == STUCK_MACRO) begin\
      stuck_mask[STUCK_BIT] = 1'b1;\
      $display("read data bit %0d held at %b in %s", STUCK_BIT, STUCK_VALUE, path);\
    end\
  end
s/^      rd_out <= mem\[addr_in\];$/      rd_out <= (mem[addr_in] \& ~stuck_mask) | (stuck_mask \& {64{STUCK_VALUE}});/
