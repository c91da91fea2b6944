`timescale 1ns/1ps
module ring_node_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // 1.0 GHz core, about 100 MHz ring, with a slowly walking phase
  always #0.5 clk = ~clk;
  always #5.03 ring_clk = ~ring_clk;

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic reg_error;

  bisf_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // core register file: 0xf0 and up are unmapped
  logic [15:0] registers [256];
  int performed;
  realtime performed_time;

  assign reg_rdata = registers[reg_addr];
  assign reg_error = (reg_addr >= 8'hf0);

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        registers[i] <= '0;
      end
    end else if (reg_valid) begin
      performed <= performed + 1;
      performed_time <= $realtime;
      if (reg_write && !reg_error) begin
        registers[reg_addr] <= reg_wdata;
      end
    end
  end

  // response flits
  logic [15:0] flits [$];
  int errors;
  bit break_expect;

  // the synchronous reset clears the output at its first edge
  logic ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_reset_seen <= !ring_rst_n;
    if (!ring_rst_n && ring_reset_seen && ring_out_valid) begin
      errors++;
      $display("ring output valid in ring reset");
    end
    if (ring_rst_n && ring_out_valid) begin
      flits.push_back(ring_out_data);
    end
  end

  function automatic logic [15:0] header(input logic [1:0] kind, input int hop, input logic [7:0] address);
    return {kind, 1'b0, 4'(hop), 1'b0, address};
  endfunction

  task automatic send(input logic [15:0] head, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // waits for one packet; 0 on time-out
  task automatic receive(output bit arrived, output logic [15:0] head, output logic [15:0] data);
    arrived = 1'b0;
    head = '0;
    data = '0;
    for (int n = 0; n < 60; n++) begin
      @(posedge ring_clk);
      #0.1;
      if (flits.size() >= 2) begin
        head = flits.pop_front();
        data = flits.pop_front();
        arrived = 1'b1;
        break;
      end
    end
  endtask

  task automatic fail(input string what);
    errors++;
    $display("error at %0t: %s", $realtime, what);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] wdata, output bit error, output logic [15:0] rdata);
    bit arrived;
    logic [15:0] head;
    send(header({1'b0, write}, 0, address), wdata);
    receive(arrived, head, rdata);
    error = head[13];
    if (!arrived) begin
      fail("no response");
    end else if (head[15:14] != {1'b1, write} || head[12:8] != 5'd0 || head[7:0] != address) begin
      fail($sformatf("response header %h", head));
    end
  endtask

  task automatic expect_access(input bit write, input logic [7:0] address, input logic [15:0] wdata, input bit want_error, input logic [15:0] want_data);
    bit error;
    logic [15:0] rdata;
    logic [15:0] expected;
    expected = want_data;
    if (break_expect) begin
      expected[0] = ~expected[0];
    end
    access(write, address, wdata, error, rdata);
    if (error != want_error || rdata != expected) begin
      fail($sformatf("%s %h: error %b data %h, want %b %h", write ? "write" : "read", address, error, rdata, want_error, expected));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // an access met by a core reset: performed before the reset, or not at
  // all with an error response; never after the reset
  int reset_ok;
  int reset_error;

  task automatic access_under_reset(input bit write, input int delay_ps, input int length, input logic [7:0] address, input logic [15:0] old_value);
    bit error;
    logic [15:0] rdata;
    logic [15:0] wdata;
    int count_before;
    realtime reset_start;
    wdata = 16'($urandom);
    count_before = performed;
    reset_start = 0;
    fork
      access(write, address, wdata, error, rdata);
      begin
        #(delay_ps * 1ps);
        @(negedge clk);
        reset_start = $realtime;
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (3) @(negedge ring_clk);
    if (performed > count_before + 1) begin
      fail("access performed twice");
    end
    if (performed == count_before + 1 && performed_time > reset_start) begin
      fail($sformatf("access performed at %0t after the reset at %0t", performed_time, reset_start));
    end
    if (!error) begin
      reset_ok++;
      if (performed != count_before + 1) begin
        fail("success response without the access");
      end
      if (rdata != (write ? wdata : old_value)) begin
        fail($sformatf("response data %h", rdata));
      end
    end else begin
      reset_error++;
      if (rdata != 16'h0000) begin
        fail($sformatf("error response data %h", rdata));
      end
    end
  endtask

  initial begin
    bit error;
    bit arrived;
    logic [15:0] head;
    logic [15:0] data;
    break_expect = $test$plusargs("break");
    errors = 0;
    performed = 0;
    reset_ok = 0;
    reset_error = 0;
    repeat (10) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // requests for later nodes and responses pass with one cycle of delay
    send(header(2'b01, 5, 8'h12), 16'hbeef);
    receive(arrived, head, data);
    if (!arrived || head != header(2'b01, 4, 8'h12) || data != 16'hbeef) begin
      fail($sformatf("forwarded request %h %h", head, data));
    end
    send({2'b10, 1'b1, 4'd3, 1'b0, 8'h34}, 16'h5a5a);
    receive(arrived, head, data);
    if (!arrived || head != {2'b10, 1'b1, 4'd3, 1'b0, 8'h34} || data != 16'h5a5a) begin
      fail($sformatf("forwarded response %h %h", head, data));
    end
    if (performed != 0) begin
      fail("a passing packet reached the core");
    end

    // own accesses
    expect_access(1'b1, 8'h10, 16'h1234, 1'b0, 16'h1234);
    expect_access(1'b0, 8'h10, 16'h0000, 1'b0, 16'h1234);
    expect_access(1'b1, 8'h11, 16'hffff, 1'b0, 16'hffff);
    expect_access(1'b0, 8'h11, 16'h0000, 1'b0, 16'hffff);
    expect_access(1'b1, 8'hf5, 16'h4321, 1'b1, 16'h0000);
    expect_access(1'b0, 8'hf5, 16'h0000, 1'b1, 16'h0000);
    if (performed != 6) begin
      fail($sformatf("%0d accesses performed, want 6", performed));
    end

    // a packet that arrives while the node is busy is dropped
    fork
      expect_access(1'b0, 8'h10, 16'h0000, 1'b0, 16'h1234);
      begin
        repeat (4) @(negedge ring_clk);
        send(header(2'b00, 2, 8'h77), 16'h0000);
      end
    join
    repeat (10) @(negedge ring_clk);
    if (flits.size() != 0) begin
      fail("a packet that arrived while busy was passed on");
      flits.delete();
    end

    // a core reset in each ring cycle of the handshake, at several phases;
    // 64 cycles is the specified minimum, 24 cycles ends before the ring
    // side has dropped its request
    for (int delay = 0; delay < 160000; delay = delay + 3700) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic [7:0] address;
        logic [15:0] value;
        address = 8'($urandom_range(239, 0));
        value = 16'($urandom);
        expect_access(1'b1, address, value, 1'b0, value);
        access_under_reset(kind[0], delay, kind[1] ? 24 : 64, address, value);
        expect_access(1'b0, address, 16'h0000, 1'b0, 16'h0000);
      end
    end

    // an access that arrives as a core reset ends
    for (int delay = 0; delay < 12000; delay = delay + 1300) begin
      int count_before;
      bit err;
      logic [15:0] rdata;
      core_reset(64);
      #(delay * 1ps);
      count_before = performed;
      access(1'b1, 8'h20, 16'h0f0f, err, rdata);
      if (err) begin
        reset_error++;
        if (performed != count_before || rdata != 16'h0000) begin
          fail("error response after an access");
        end
      end else begin
        reset_ok++;
        if (performed != count_before + 1 || rdata != 16'h0f0f) begin
          fail("write after reset");
        end
      end
      expect_access(1'b0, 8'h20, 16'h0000, 1'b0, err ? 16'h0000 : 16'h0f0f);
    end

    // a ring reset in each ring cycle of the handshake, alone and with a
    // core reset: the access is performed at most once and the ring recovers
    for (int delay = 0; delay < 160000; delay = delay + 4100) begin
      for (int both = 0; both < 2; both++) begin
        int count_before;
        count_before = performed;
        fork
          send(header(2'b01, 0, 8'h30), 16'h7777);
          begin
            #(delay * 1ps);
            fork
              ring_reset(8);
              if (both != 0) begin
                core_reset(64);
              end
            join
          end
        join
        repeat (60) @(negedge ring_clk);
        flits.delete();
        if (performed > count_before + 1) begin
          fail("access performed twice after a ring reset");
        end
        expect_access(1'b1, 8'h31, 16'h2468, 1'b0, 16'h2468);
        expect_access(1'b0, 8'h31, 16'h0000, 1'b0, 16'h2468);
      end
    end

    $display("ring_node: %0d outcomes under core reset, %0d performed, %0d error responses", reset_ok + reset_error, reset_ok, reset_error);
    if (reset_ok == 0 || reset_error == 0) begin
      fail("the reset sweep did not reach both outcomes");
    end
    $display("ring_node: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // the core never sees an access while it is in reset; a pulse from the
  // cycle before is met by the reset at the same edge
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    core_reset_seen <= !rst_n;
    if (!rst_n && core_reset_seen && reg_valid) begin
      errors++;
      $display("reg_valid in core reset at %0t", $realtime);
    end
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
