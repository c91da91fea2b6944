module bisf_ingress_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  input  logic             credit_init,
  output logic             credit
);

  // the input register is one of the DEPTH entries, the rest form a ring
  localparam int RING = DEPTH - 1;
  localparam int PBITS = $clog2(RING);
  localparam int CBITS = $clog2(DEPTH + 1);
  localparam logic [PBITS-1:0] LAST = PBITS'(RING - 1);

  // input register, loaded straight from the port
  logic input_clk;
  logic input_valid;
  logic [WIDTH-1:0] input_data;

  bisf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // ring of the older entries
  logic [PBITS-1:0] read_ptr;
  logic [PBITS-1:0] write_ptr;
  logic [CBITS-1:0] count;
  logic [WIDTH-1:0] ring_data [RING];
  logic ring_empty;
  logic ring_full;
  logic input_direct;
  logic input_move;
  logic [PBITS-1:0] read_next;
  logic [CBITS-1:0] count_next;

  assign ring_empty = (count == '0);
  assign ring_full = (count == CBITS'(RING));

  // next state for either value of pop, which ends the l0 arbitration and
  // so only selects between the two
  logic [1:0] move_if;
  logic [1:0] keep_if;
  logic [1:0][PBITS-1:0] read_if;
  logic [1:0][CBITS-1:0] count_if;

  for (genvar p = 0; p < 2; p++) begin : g_next
    logic ring_pop_if;
    logic direct_if;

    assign ring_pop_if = (p == 1) & ~ring_empty;
    assign direct_if = (p == 1) & ring_empty;
    assign move_if[p] = input_valid & ~direct_if & (~ring_full | ring_pop_if);
    assign keep_if[p] = input_valid & ~direct_if & ~move_if[p];
    assign read_if[p] = ring_pop_if ? ((read_ptr == LAST) ? '0 : read_ptr + 1'b1) : read_ptr;
    assign count_if[p] = count + CBITS'(move_if[p]) - CBITS'(ring_pop_if);
  end

  assign input_direct = pop & ring_empty;
  assign input_move = pop ? move_if[1] : move_if[0];
  assign read_next = pop ? read_if[1] : read_if[0];
  assign count_next = pop ? count_if[1] : count_if[0];

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    bisf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_move & (write_ptr == PBITS'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign ring_data[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      input_valid <= in_valid | (pop ? keep_if[1] : keep_if[0]);
      read_ptr <= read_next;
      if (input_move) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // the oldest entry leads; its one-hot select is registered so that the
  // wide read mux starts the l0 arbitration cycle with no logic ahead of it
  logic [RING-1:0] read_select;
  logic input_select;

  logic [1:0][RING-1:0] select_if;

  for (genvar p = 0; p < 2; p++) begin : g_select
    for (genvar e = 0; e < RING; e++) begin : g_entry
      assign select_if[p][e] = (count_if[p] != '0) & (read_if[p] == PBITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      input_select <= 1'b1;
    end else begin
      read_select <= pop ? select_if[1] : select_if[0];
      input_select <= pop ? (count_if[1] == '0) : (count_if[0] == '0);
    end
  end

  always_comb begin
    head_data = input_select ? input_data : '0;
    for (int e = 0; e < RING; e++) begin
      head_data = head_data | (read_select[e] ? ring_data[e] : '0);
    end
  end

  assign head_valid = ~ring_empty | input_valid;

  // credits: the initial ones after reset, then one per freed entry
  logic [CBITS-1:0] owed;
  logic [CBITS-1:0] owed_base;
  logic credit_q;

  assign owed_base = owed + (credit_init ? CBITS'(DEPTH) : '0) - CBITS'(owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit_q <= 1'b0;
    end else begin
      owed <= pop ? owed_base + 1'b1 : owed_base;
      credit_q <= (owed != '0);
    end
  end

  assign credit = credit_q;

  // the sender holds no credit for a beat that would find the input register taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid & input_valid & ~input_direct & ~input_move))
        else $error("ingress entry overwritten");
    end
  end

endmodule
