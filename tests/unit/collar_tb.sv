`timescale 1ns/1ps
module collar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // functional ports of the three wrappers
  logic way_ce = 1'b0;
  logic way_we = 1'b0;
  logic [7:0] way_addr = '0;
  logic [63:0] way_wdata = '0;
  logic [63:0] way_rdata;
  logic payload_ce = 1'b0;
  logic payload_we = 1'b0;
  logic [5:0] payload_addr = '0;
  logic [255:0] payload_wdata = '0;
  logic [255:0] payload_rdata;
  logic tracker_ce = 1'b0;
  logic tracker_we = 1'b0;
  logic [4:0] tracker_addr = '0;
  logic [45:0] tracker_wdata = '0;
  logic [45:0] tracker_rdata;

  // shared bist bus
  logic bist_sel = 1'b0;
  logic bist_en = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_bg = 1'b0;
  logic bist_data = 1'b0;
  logic bist_cmp = 1'b0;
  logic bist_clear = 1'b0;
  logic [2:0] fail;

  bisf_sram_way u_way (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (way_ce),
    .we         (way_we),
    .addr       (way_addr),
    .wdata      (way_wdata),
    .rdata      (way_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[0])
  );

  bisf_sram_payload u_payload (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (payload_ce),
    .we         (payload_we),
    .addr       (payload_addr),
    .wdata      (payload_wdata),
    .rdata      (payload_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[1])
  );

  bisf_sram_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (tracker_ce),
    .we         (tracker_we),
    .addr       (tracker_addr),
    .wdata      (tracker_wdata),
    .rdata      (tracker_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fail[2])
  );

  int errors;
  bit break_expect;

  task automatic expect_fail(input string what, input logic [2:0] want);
    logic [2:0] expected;
    expected = want;
    if (break_expect) begin
      expected[0] = ~expected[0];
    end
    if (fail !== expected) begin
      errors++;
      $display("mismatch %s: fail %b want %b", what, fail, expected);
    end
  endtask

  task automatic bist_op(input bit write, input int address, input bit background, input bit polarity, input bit compare);
    @(negedge clk);
    bist_en = 1'b1;
    bist_we = write;
    bist_addr = 8'(address);
    bist_bg = background;
    bist_data = polarity;
    bist_cmp = compare;
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bist_en = 1'b0;
      bist_we = 1'b0;
      bist_cmp = 1'b0;
      bist_clear = 1'b0;
    end
  endtask

  // march c-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  task automatic march(input bit background);
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b1, a, background, 1'b0, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a, background, 1'b0, 1'b1);
      bist_op(1'b1, a, background, 1'b1, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a, background, 1'b1, 1'b1);
      bist_op(1'b1, a, background, 1'b0, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(1'b0, a, background, 1'b0, 1'b1);
      bist_op(1'b1, a, background, 1'b1, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(1'b0, a, background, 1'b1, 1'b1);
      bist_op(1'b1, a, background, 1'b0, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a, background, 1'b0, 1'b1);
    end
    bist_idle(2);
  endtask

  task automatic full_march();
    @(negedge clk);
    bist_sel = 1'b1;
    march(1'b0);
    march(1'b1);
    @(negedge clk);
    bist_sel = 1'b0;
  endtask

  task automatic clear_fail();
    @(negedge clk);
    bist_clear = 1'b1;
    bist_idle(1);
  endtask

  // functional writes and reads pass the collar untouched
  task automatic functional_check();
    logic [63:0] way_words [8];
    logic [255:0] payload_words [8];
    logic [45:0] tracker_words [8];
    for (int i = 0; i < 8; i++) begin
      way_words[i] = {$urandom, $urandom};
      payload_words[i] = {8{$urandom}} ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      tracker_words[i] = 46'({$urandom, $urandom});
      @(negedge clk);
      way_ce = 1'b1;
      way_we = 1'b1;
      way_addr = 8'(i * 37);
      way_wdata = way_words[i];
      payload_ce = 1'b1;
      payload_we = 1'b1;
      payload_addr = 6'(i * 9);
      payload_wdata = payload_words[i];
      tracker_ce = 1'b1;
      tracker_we = 1'b1;
      tracker_addr = 5'(i * 5);
      tracker_wdata = tracker_words[i];
    end

    // bist bus activity without the select reaches no macro
    @(negedge clk);
    way_ce = 1'b0;
    payload_ce = 1'b0;
    tracker_ce = 1'b0;
    for (int i = 0; i < 8; i++) begin
      bist_op(1'b1, i * 37, 1'b1, 1'b1, 1'b0);
      bist_op(1'b1, i * 9, 1'b1, 1'b1, 1'b0);
      bist_op(1'b1, i * 5, 1'b1, 1'b1, 1'b0);
    end
    bist_idle(1);

    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      way_ce = 1'b1;
      way_we = 1'b0;
      way_addr = 8'(i * 37);
      payload_ce = 1'b1;
      payload_we = 1'b0;
      payload_addr = 6'(i * 9);
      tracker_ce = 1'b1;
      tracker_we = 1'b0;
      tracker_addr = 5'(i * 5);
      @(negedge clk);
      way_ce = 1'b0;
      payload_ce = 1'b0;
      tracker_ce = 1'b0;
      if (way_rdata !== way_words[i] || payload_rdata !== payload_words[i] || tracker_rdata !== tracker_words[i]) begin
        errors++;
        $display("mismatch functional read %0d", i);
      end
    end
  endtask

  initial begin
    break_expect = $test$plusargs("break");
    errors = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bist_idle(2);

    functional_check();
    expect_fail("functional", 3'b000);

    full_march();
    expect_fail("clean march", 3'b000);

    // compare disabled: a read of the wrong polarity is not judged
    @(negedge clk);
    bist_sel = 1'b1;
    bist_op(1'b0, 3, 1'b0, 1'b1, 1'b0);
    bist_idle(2);
    bist_sel = 1'b0;
    expect_fail("read without compare", 3'b000);

    // stuck-at-1 on one way bit
    force u_way.u_mem.rd_out[13] = 1'b1;
    full_march();
    release u_way.u_mem.rd_out[13];
    expect_fail("way stuck at 1", 3'b001);
    clear_fail();
    expect_fail("clear", 3'b000);

    // stuck-at-0 on one payload bit
    force u_payload.u_mem.rd_out[200] = 1'b0;
    full_march();
    release u_payload.u_mem.rd_out[200];
    expect_fail("payload stuck at 0", 3'b010);
    clear_fail();

    // stuck-at-1 on the top tracker bit
    force u_tracker.u_mem.rd_out[45] = 1'b1;
    full_march();
    release u_tracker.u_mem.rd_out[45];
    expect_fail("tracker stuck at 1", 3'b100);

    // reset clears the sticky bit
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_fail("reset", 3'b000);

    full_march();
    expect_fail("second clean march", 3'b000);

    $display("collar: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
