module bisf_way_port (
  // initialization writes every way at once
  input  logic             init_busy,
  input  logic [7:0]       init_addr,

  // l1 access of the operation in the l0 register
  input  logic             l1_fire,
  input  logic             l1_lookup,
  input  logic [7:0]       l1_set,
  input  logic [2:0]       l1_way,
  input  logic [52:0]      l1_word,

  // l3 write
  input  logic             fix,
  input  logic             write_valid,
  input  logic [7:0]       write_set,
  input  logic [2:0]       write_primary_way,
  input  logic [52:0]      write_primary_word,
  input  logic             write_second_valid,
  input  logic [2:0]       write_second_way,
  input  logic [52:0]      write_second_word,

  // error injection into the next word written
  input  logic             inject_armed,
  input  logic [5:0]       inject_first,
  input  logic [5:0]       inject_second,
  input  logic             inject_both,
  output logic             inject_done,

  output logic [7:0]       ce,
  output logic [7:0]       we,
  output logic [7:0][7:0]  addr,
  output logic [7:0][63:0] wdata
);

  logic write_fire;
  logic update_fire;
  logic [52:0] primary_data;
  logic [2:0] primary_way;
  logic [63:0] primary_code;
  logic [63:0] second_code;
  logic [63:0] flip;

  assign write_fire = ~init_busy & write_valid & ~fix;
  assign update_fire = l1_fire & ~l1_lookup;
  assign primary_data = write_fire ? write_primary_word : l1_word;
  assign primary_way = write_fire ? write_primary_way : l1_way;

  bisf_secded_encode u_primary_encode (
    .data (primary_data),
    .word (primary_code)
  );

  bisf_secded_encode u_second_encode (
    .data (write_second_word),
    .word (second_code)
  );

  assign flip = inject_armed ? ((64'd1 << inject_first) | (inject_both ? (64'd1 << inject_second) : 64'd0)) : 64'd0;
  assign inject_done = inject_armed & (write_fire | update_fire);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (init_busy) begin
        ce[w] = 1'b1;
        we[w] = 1'b1;
        addr[w] = init_addr;
        wdata[w] = '0;
      end else if (write_fire) begin
        ce[w] = (primary_way == 3'(w)) | (write_second_valid & (write_second_way == 3'(w)));
        we[w] = 1'b1;
        addr[w] = write_set;
        wdata[w] = (primary_way == 3'(w)) ? (primary_code ^ flip) : second_code;
      end else begin
        ce[w] = l1_fire & (l1_lookup | (l1_way == 3'(w)));
        we[w] = ~l1_lookup;
        addr[w] = l1_set;
        wdata[w] = primary_code ^ flip;
      end
    end
  end

endmodule
