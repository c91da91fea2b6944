module bisf_line_match (
  // trackers, write slots 0 to 31 and read slots 32 to 39
  input  logic [39:0][42:0] line,
  input  logic [39:0]       active,
  input  logic [39:0]       tail,
  input  logic [39:0]       held,
  input  logic [39:0][2:0]  way,
  input  logic [7:0]        evict,
  input  logic [7:0][34:0]  victim_tag,

  // l1: the operation reading the ways
  input  logic              l1_first,
  input  logic [5:0]        l1_index,
  input  logic [42:0]       l1_line,
  output logic [39:0]       l1_pred,
  output logic [7:0]        l1_victim,

  // l2: ways held in the set being compared
  input  logic [7:0]        l2_set,
  output logic [7:0]        l2_held
);

  logic [39:0][7:0] tracker_set;
  logic [7:0] l1_set;

  for (genvar t = 0; t < 40; t++) begin : g_set
    assign tracker_set[t] = line[t][7:0] ^ line[t][15:8];
  end

  assign l1_set = l1_line[7:0] ^ l1_line[15:8];

  // the youngest earlier request on the line is the one that still holds the tail
  logic [39:0] same_line;

  for (genvar t = 0; t < 40; t++) begin : g_same
    assign same_line[t] = active[t] & (line[t] == l1_line) & (l1_index != 6'(t));
  end

  assign l1_pred = l1_first ? (same_line & tail) : '0;

  // victim lines of evictions in progress
  for (genvar r = 0; r < 8; r++) begin : g_victim
    assign l1_victim[r] = evict[r] & (victim_tag[r] == l1_line[42:8]) & (tracker_set[32 + r] == l1_set);
  end

  // held ways of the set
  logic [39:0] in_set;

  for (genvar t = 0; t < 40; t++) begin : g_in_set
    assign in_set[t] = active[t] & held[t] & (tracker_set[t] == l2_set);
  end

  always_comb begin
    l2_held = '0;
    for (int t = 0; t < 40; t++) begin
      for (int w = 0; w < 8; w++) begin
        l2_held[w] = l2_held[w] | (in_set[t] & (way[t] == 3'(w)));
      end
    end
  end

endmodule
