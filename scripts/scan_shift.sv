// shift test of a stitched netlist: a random pattern goes in at every scan_in
// and must come out at its scan_out exactly one chain length later.
// every scan flop drives the next one from QN, so a chain of odd length
// returns the pattern inverted; lockup latches pass it in the same cycle
`timescale 1ns / 1ps
module scan_shift_tb;
  logic clk;
  logic ring_clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  bisf_slice dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.MAX_LENGTH(4096)) check (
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

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 4096
) (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic scan_en,
  output logic test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);
  localparam int EXTRA = 256;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
  end

  // shift mode runs both clocks at 100 MHz from the same tester edge
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failed;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no valid +length%0d given", chain);
      end
      cycles = (length[chain] + EXTRA > cycles) ? length[chain] + EXTRA : cycles;
      for (int index = 0; index < MAX_LENGTH + EXTRA; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end

    // inputs change just after a rising edge, while the head latches are closed
    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ 1'(length[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      @(posedge clk);
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end
endmodule
