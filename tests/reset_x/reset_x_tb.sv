`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 800;

  // clocks, ring_clk edges fall a quarter core cycle off the core edges
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  int ring_phase_ns;

  always #0.5 clk = ~clk;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase_ns = $urandom_range(9, 0);
    #(ring_phase_ns + 0.25);
    forever #5 ring_clk = ~ring_clk;
  end

  // unit ports
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         wreq_valid = 1'b0;
  logic         wreq_beat;
  logic [45:0]  wreq_addr;
  logic [11:0]  wreq_rqid;
  logic [15:0]  wreq_tag;
  logic [31:0]  wreq_mask;
  logic [255:0] wreq_data;
  wire          wreq_credit;
  wire          cmt_valid;
  wire          cmt_beat;
  wire  [45:0]  cmt_addr;
  wire  [31:0]  cmt_mask;
  wire  [255:0] cmt_data;
  logic         cmt_credit = 1'b0;
  wire          bisnp_valid;
  wire          bisnp_opcode;
  wire  [15:0]  bisnp_hosts;
  wire  [45:0]  bisnp_addr;
  wire  [10:0]  bisnp_bitag;
  logic         bisnp_credit = 1'b0;
  logic [7:0]   birsp_valid = '0;
  logic [7:0]   birsp_opcode;
  logic [31:0]  birsp_host;
  logic [87:0]  birsp_bitag;
  wire  [7:0]   birsp_credit;
  logic         hrd_valid = 1'b0;
  logic         hrd_kind;
  logic [3:0]   hrd_host;
  logic [45:0]  hrd_addr;
  logic [15:0]  hrd_tag;
  wire          hrd_credit;
  wire  [1:0]   cpl_valid;
  wire  [1:0]   cpl_kind;
  wire  [23:0]  cpl_id;
  wire  [31:0]  cpl_tag;
  logic [1:0]   cpl_credit = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  bisf_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wreq_valid     (wreq_valid),
    .wreq_beat      (wreq_beat),
    .wreq_addr      (wreq_addr),
    .wreq_rqid      (wreq_rqid),
    .wreq_tag       (wreq_tag),
    .wreq_mask      (wreq_mask),
    .wreq_data      (wreq_data),
    .wreq_credit    (wreq_credit),
    .cmt_valid      (cmt_valid),
    .cmt_beat       (cmt_beat),
    .cmt_addr       (cmt_addr),
    .cmt_mask       (cmt_mask),
    .cmt_data       (cmt_data),
    .cmt_credit     (cmt_credit),
    .bisnp_valid    (bisnp_valid),
    .bisnp_opcode   (bisnp_opcode),
    .bisnp_hosts    (bisnp_hosts),
    .bisnp_addr     (bisnp_addr),
    .bisnp_bitag    (bisnp_bitag),
    .bisnp_credit   (bisnp_credit),
    .birsp_valid    (birsp_valid),
    .birsp_opcode   (birsp_opcode),
    .birsp_host     (birsp_host),
    .birsp_bitag    (birsp_bitag),
    .birsp_credit   (birsp_credit),
    .hrd_valid      (hrd_valid),
    .hrd_kind       (hrd_kind),
    .hrd_host       (hrd_host),
    .hrd_addr       (hrd_addr),
    .hrd_tag        (hrd_tag),
    .hrd_credit     (hrd_credit),
    .cpl_valid      (cpl_valid),
    .cpl_kind       (cpl_kind),
    .cpl_id         (cpl_id),
    .cpl_tag        (cpl_tag),
    .cpl_credit     (cpl_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // idle links carry random but known payload, changed away from the clock edges
  always @(negedge clk) begin
    scan_in <= 8'($urandom);
    wreq_beat <= 1'($urandom);
    wreq_addr <= {14'($urandom), 32'($urandom)};
    wreq_rqid <= 12'($urandom);
    wreq_tag <= 16'($urandom);
    wreq_mask <= 32'($urandom);
    for (int word = 0; word < 8; word++) begin
      wreq_data[32 * word +: 32] <= $urandom;
    end
    birsp_opcode <= 8'($urandom);
    birsp_host <= $urandom;
    birsp_bitag <= {24'($urandom), $urandom, $urandom};
    hrd_kind <= 1'($urandom);
    hrd_host <= 4'($urandom);
    hrd_addr <= {14'($urandom), 32'($urandom)};
    hrd_tag <= 16'($urandom);
  end

  always @(negedge ring_clk) begin
    ring_in_data <= 16'($urandom);
  end

  // bad inputs that the check must catch: +break=short_reset releases both
  // resets after one cycle of their clock, and +break=x_valid drives cmt_valid
  // unknown for one cycle
  string break_kind;
  int core_reset_cycles;
  int ring_reset_cycles;
  bit core_released;
  bit ring_released;

  initial begin
    if (!$value$plusargs("break=%s", break_kind)) begin
      break_kind = "";
    end
    if (break_kind != "" && break_kind != "short_reset" && break_kind != "x_valid") begin
      $fatal(1, "unknown +break=%s", break_kind);
    end
    core_reset_cycles = break_kind == "short_reset" ? 1 : CORE_RESET_CYCLES;
    ring_reset_cycles = break_kind == "short_reset" ? 1 : RING_RESET_CYCLES;
  end

  // both resets asserted at time 0, released between edges of their clock
  initial begin
    rst_n = 1'b0;
    #0.1;
    repeat (core_reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    #0.1;
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #2 ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // control outputs, which must be known in every cycle after their reset
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(wreq_credit)) names = {names, " wreq_credit"};
    if ($isunknown(hrd_credit)) names = {names, " hrd_credit"};
    if ($isunknown(birsp_credit)) names = {names, $sformatf(" birsp_credit=%b", birsp_credit)};
    if ($isunknown(cmt_valid)) names = {names, " cmt_valid"};
    if ($isunknown(bisnp_valid)) names = {names, " bisnp_valid"};
    if ($isunknown(cpl_valid)) names = {names, $sformatf(" cpl_valid=%b", cpl_valid)};
    if (ring_released && $isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    return names;
  endfunction

  // data outputs, which may be unknown only while their valid is low
  function automatic string unknown_data(output bit qualified);
    string names = "";
    qualified = 1'b0;
    if ($isunknown({cmt_beat, cmt_addr, cmt_mask, cmt_data})) begin
      names = {names, " cmt_"};
      qualified |= cmt_valid === 1'b1;
    end
    if ($isunknown({bisnp_opcode, bisnp_hosts, bisnp_addr, bisnp_bitag})) begin
      names = {names, " bisnp_"};
      qualified |= bisnp_valid === 1'b1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if ($isunknown({cpl_kind[lane], cpl_id[12 * lane +: 12], cpl_tag[16 * lane +: 16]})) begin
        names = {names, $sformatf(" cpl_lane%0d", lane)};
        qualified |= cpl_valid[lane] === 1'b1;
      end
    end
    if ($isunknown(ring_out_data)) begin
      names = {names, " ring_out_data"};
      qualified |= ring_out_valid === 1'b1;
    end
    if ($isunknown(scan_out)) begin
      names = {names, " scan_out"};
    end
    return names;
  endfunction

  int cycle = 0;
  int control_faults = 0;
  int data_faults = 0;
  int data_unknown_cycles = 0;
  int first_data_unknown = -1;
  string first_data_names;
  int write_credits = 0;
  int read_credits = 0;
  int response_credits = 0;

  // sampled mid-cycle, where neither clock has an edge
  always @(negedge clk) begin
    string controls;
    string data;
    bit qualified;
    if (core_released && cycle < CHECK_CYCLES) begin
      if (break_kind == "x_valid" && cycle == 300) begin
        force dut.cmt_valid = 1'bx;
      end
      if (break_kind == "x_valid" && cycle == 301) begin
        release dut.cmt_valid;
      end
      controls = unknown_controls();
      data = unknown_data(qualified);
      if (controls != "") begin
        control_faults++;
        if (control_faults <= 10) begin
          $display("cycle %0d after reset: unknown control output:%s", cycle, controls);
        end
      end
      if (qualified) begin
        data_faults++;
        if (data_faults <= 10) begin
          $display("cycle %0d after reset: unknown data under a valid:%s", cycle, data);
        end
      end
      if (data != "") begin
        data_unknown_cycles++;
        if (first_data_unknown < 0) begin
          first_data_unknown = cycle;
          first_data_names = data;
        end
      end
      write_credits += wreq_credit === 1'b1;
      read_credits += hrd_credit === 1'b1;
      response_credits += $countones(birsp_credit);
      cycle++;
    end
  end

  initial begin
    wait (cycle == CHECK_CYCLES);
    #1;
    $display("checked %0d core cycles after the core reset (ring_clk phase %0d.25 ns, break '%s')", CHECK_CYCLES, ring_phase_ns, break_kind);
    $display("credits returned: wreq %0d, hrd %0d, birsp %0d", write_credits, read_credits, response_credits);
    if (data_unknown_cycles > 0) begin
      $display("data outputs unknown with their valid low in %0d cycles, first in cycle %0d:%s", data_unknown_cycles, first_data_unknown, first_data_names);
    end else begin
      $display("data outputs known in every cycle");
    end
    if (control_faults > 0 || data_faults > 0) begin
      $error("RESET X FAIL: %0d cycles with an unknown control output, %0d with unknown data under a valid", control_faults, data_faults);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  // a hung run ends as a failure
  initial begin
    #20us;
    $fatal(1, "RESET X FAIL: time-out before %0d checked cycles", CHECK_CYCLES);
  end

endmodule
