module bisf_bist_collar #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256,
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             func_ce,
  input  logic             func_we,
  input  logic [ABITS-1:0] func_addr,
  input  logic [WIDTH-1:0] func_wdata,

  input  logic             bist_sel,
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_bg,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_clear,

  output logic             mem_ce,
  output logic             mem_we,
  output logic [ABITS-1:0] mem_addr,
  output logic [WIDTH-1:0] mem_wdata,
  input  logic [WIDTH-1:0] mem_rdata,

  output logic             bist_fail
);

  // address range of this macro
  logic in_range;

  if (DEPTH >= 256) begin : g_full
    assign in_range = 1'b1;
  end else begin : g_partial
    assign in_range = ({1'b0, bist_addr} < 9'(DEPTH));
  end

  // background pattern: even and odd columns
  logic even_bit;
  logic odd_bit;
  logic [WIDTH-1:0] pattern;

  assign even_bit = bist_data ^ (bist_bg & bist_addr[0]);
  assign odd_bit = bist_data ^ (bist_bg & ~bist_addr[0]);

  for (genvar i = 0; i < WIDTH; i++) begin : g_pattern
    if (i % 2 == 0) begin : g_even
      assign pattern[i] = even_bit;
    end else begin : g_odd
      assign pattern[i] = odd_bit;
    end
  end

  // macro input select
  assign mem_ce = bist_sel ? (bist_en & in_range) : func_ce;
  assign mem_we = bist_sel ? bist_we : func_we;
  assign mem_addr = bist_sel ? bist_addr[ABITS-1:0] : func_addr;
  assign mem_wdata = bist_sel ? pattern : func_wdata;

  // expected word of a compared read, one cycle later
  logic expect_valid;
  logic expect_data;
  logic expect_bg;
  logic expect_addr0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_data <= 1'b0;
      expect_bg <= 1'b0;
      expect_addr0 <= 1'b0;
    end else begin
      expect_valid <= bist_sel & bist_en & ~bist_we & bist_cmp & in_range;
      expect_data <= bist_data;
      expect_bg <= bist_bg;
      expect_addr0 <= bist_addr[0];
    end
  end

  logic [WIDTH-1:0] expected;

  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
    if (i % 2 == 0) begin : g_even
      assign expected[i] = expect_data ^ (expect_bg & expect_addr0);
    end else begin : g_odd
      assign expected[i] = expect_data ^ (expect_bg & ~expect_addr0);
    end
  end

  logic mismatch;

  assign mismatch = |(mem_rdata ^ expected);

  // sticky fail
  logic fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (expect_valid & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
