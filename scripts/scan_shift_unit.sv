// shift test of the whole unit: top chain k runs through the top's own
// segment k and chain k of slices 0 to 7. the functional inputs are held at 0
`timescale 1ns / 1ps
module scan_shift_unit_tb;
  logic clk;
  logic ring_clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  bisf_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wreq_valid     (1'b0),
    .wreq_beat      (1'b0),
    .wreq_addr      ('0),
    .wreq_rqid      ('0),
    .wreq_tag       ('0),
    .wreq_mask      ('0),
    .wreq_data      ('0),
    .wreq_credit    (),
    .cmt_valid      (),
    .cmt_beat       (),
    .cmt_addr       (),
    .cmt_mask       (),
    .cmt_data       (),
    .cmt_credit     (1'b0),
    .bisnp_valid    (),
    .bisnp_opcode   (),
    .bisnp_hosts    (),
    .bisnp_addr     (),
    .bisnp_bitag    (),
    .bisnp_credit   (1'b0),
    .birsp_valid    ('0),
    .birsp_opcode   ('0),
    .birsp_host     ('0),
    .birsp_bitag    ('0),
    .birsp_credit   (),
    .hrd_valid      (1'b0),
    .hrd_kind       (1'b0),
    .hrd_host       ('0),
    .hrd_addr       ('0),
    .hrd_tag        ('0),
    .hrd_credit     (),
    .cpl_valid      (),
    .cpl_kind       (),
    .cpl_id         (),
    .cpl_tag        (),
    .cpl_credit     ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  scan_shift_check #(.MAX_LENGTH(16384)) check (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
endmodule
