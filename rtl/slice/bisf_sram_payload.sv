module bisf_sram_payload (
  input  logic clk,
  input  logic rst_n,

  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic bist_sel,
  input  logic bist_en,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_bg,
  input  logic bist_data,
  input  logic bist_cmp,
  input  logic bist_clear,
  output logic bist_fail
);

  logic mem_ce;
  logic mem_we;
  logic [5:0] mem_addr;
  logic [255:0] mem_wdata;

  bisf_bist_collar #(
    .WIDTH (256),
    .DEPTH (64),
    .ABITS (6)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (ce),
    .func_we    (we),
    .func_addr  (addr),
    .func_wdata (wdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (rdata),
    .bist_fail  (bist_fail)
  );

  fakeram7_64x256 u_mem (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

endmodule
