`timescale 1ns/1ps

module bisf_tb;

  import bisf_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int RESET_GRACE = 8;

  // clocks
  real period_ns;
  real ring_half_ns = 5.0;
  real ring_shift_ns = 0.0;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk starts off the core grid, and ring_shift_ns moves its phase once
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(ring_half_ns) ring_clk = 1'b1;
      #(ring_half_ns + ring_shift_ns) ring_clk = 1'b0;
      ring_shift_ns = 0.0;
    end
  end

  // unit ports
  logic wreq_valid;
  logic wreq_beat;
  logic [45:0] wreq_addr;
  logic [11:0] wreq_rqid;
  logic [15:0] wreq_tag;
  logic [31:0] wreq_mask;
  logic [255:0] wreq_data;
  logic wreq_credit;
  logic cmt_valid;
  logic cmt_beat;
  logic [45:0] cmt_addr;
  logic [31:0] cmt_mask;
  logic [255:0] cmt_data;
  logic cmt_credit;
  logic bisnp_valid;
  logic bisnp_opcode;
  logic [15:0] bisnp_hosts;
  logic [45:0] bisnp_addr;
  logic [10:0] bisnp_bitag;
  logic bisnp_credit;
  logic [7:0] birsp_valid;
  logic [7:0] birsp_opcode;
  logic [31:0] birsp_host;
  logic [87:0] birsp_bitag;
  logic [7:0] birsp_credit;
  logic hrd_valid;
  logic hrd_kind;
  logic [3:0] hrd_host;
  logic [45:0] hrd_addr;
  logic [15:0] hrd_tag;
  logic hrd_credit;
  logic [1:0] cpl_valid;
  logic [1:0] cpl_kind;
  logic [23:0] cpl_id;
  logic [31:0] cpl_tag;
  logic [1:0] cpl_credit;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;

  bisf_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .wreq_valid(wreq_valid),
    .wreq_beat(wreq_beat),
    .wreq_addr(wreq_addr),
    .wreq_rqid(wreq_rqid),
    .wreq_tag(wreq_tag),
    .wreq_mask(wreq_mask),
    .wreq_data(wreq_data),
    .wreq_credit(wreq_credit),
    .cmt_valid(cmt_valid),
    .cmt_beat(cmt_beat),
    .cmt_addr(cmt_addr),
    .cmt_mask(cmt_mask),
    .cmt_data(cmt_data),
    .cmt_credit(cmt_credit),
    .bisnp_valid(bisnp_valid),
    .bisnp_opcode(bisnp_opcode),
    .bisnp_hosts(bisnp_hosts),
    .bisnp_addr(bisnp_addr),
    .bisnp_bitag(bisnp_bitag),
    .bisnp_credit(bisnp_credit),
    .birsp_valid(birsp_valid),
    .birsp_opcode(birsp_opcode),
    .birsp_host(birsp_host),
    .birsp_bitag(birsp_bitag),
    .birsp_credit(birsp_credit),
    .hrd_valid(hrd_valid),
    .hrd_kind(hrd_kind),
    .hrd_host(hrd_host),
    .hrd_addr(hrd_addr),
    .hrd_tag(hrd_tag),
    .hrd_credit(hrd_credit),
    .cpl_valid(cpl_valid),
    .cpl_kind(cpl_kind),
    .cpl_id(cpl_id),
    .cpl_tag(cpl_tag),
    .cpl_credit(cpl_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  bisf_ref_model model;

  // stimulus and logs

  typedef struct {
    line_t addr;
    logic [11:0] rqid;
    logic [15:0] tag;
    mask_t mask0;
    mask_t mask1;
    data_t data0;
    data_t data1;
    int gap;
  } write_request_t;

  typedef struct {
    bit own;
    int host;
    line_t addr;
    logic [15:0] tag;
  } read_request_t;

  typedef struct {
    bitag_t bitag;
    int host;
    line_t addr;
    longint due;
    bit held;
    bit duplicate;
    bit force_rsps;
    bit keep;
  } answer_t;

  typedef struct {
    bitag_t bitag;
    int host;
    bit opcode;
    int lane;
  } raw_response_t;

  write_request_t write_queue[$];
  read_request_t read_queue[$];
  answer_t answer_queue[$];
  answer_t answers_driven[$];
  raw_response_t raw_queue[$];

  longint cycle = 0;
  longint cycle_limit = 2000000;
  event cycle_done;

  // credits the unit returned to the bench
  int wreq_credits = '0;
  int hrd_credits = '0;
  int birsp_credits[LANES] = '{default: 0};
  int wreq_credits_since_reset = '0;
  int hrd_credits_since_reset = '0;
  int birsp_credits_since_reset[LANES] = '{default: 0};
  bit unit_ready = '0;
  bit in_reset = '0;
  bit reset_flushed = '0;
  longint reset_fall_cycle = '0;
  longint reset_rise_cycle = '0;
  bit reset_with_ring = '0;
  int core_resets = '0;
  longint first_wreq_credit_cycle = -1;

  // beats accepted on wreq_ and cycles in which a due beat waited for a credit
  longint write_accept_cycles[$];
  longint last_write_beat_cycle = -1;
  int write_stall_cycles = 0;
  longint first_hrd_credit_cycle = -1;
  longint first_write_cycle = -1;
  longint first_read_cycle = -1;

  // error counts that the run has caused since the last core reset
  int expected_corrected[SLICES] = '{default: 0};
  int expected_uncorrectable[SLICES] = '{default: 0};
  int expected_protocol[SLICES] = '{default: 0};
  int expected_stale = '0;

  // receivers: 0 memory port, 1 BISnp, 2 and 3 completion lanes
  int receiver_initial[4] = '{default: 0};
  int receiver_delay_min[4] = '{default: 0};
  int receiver_delay_max[4] = '{default: 0};
  int receiver_given[4] = '{default: 0};
  int receiver_used[4] = '{default: 0};
  longint receiver_due[4][$];

  // write sender
  bit beat1_pending = '0;
  int beat_gap = '0;
  write_request_t current_request;
  int current_write_id = '0;
  logic [15:0] next_write_tag = 16'h0;
  logic [15:0] next_read_tag[HOSTS] = '{default: 0};
  int gap_percent = '0;
  bit garbage_inputs = '0;
  bit drive_counts_write = '0;
  bit drive_counts_read = '0;

  // host answers
  bit answer_exact = '0;
  int answer_round_trip = '0;
  int answer_delay_min = '0;
  int answer_delay_max = '0;
  int keep_percent = '0;
  bit hold_answers = '0;

  // commit pairing
  bit commit_open = '0;
  longint commit_t0 = '0;
  line_t commit_addr0 = '0;
  mask_t commit_mask0 = '0;
  data_t commit_data0 = '0;

  // next-cycle drive values
  logic next_wreq_valid = '0;
  logic next_wreq_beat = '0;
  logic [45:0] next_wreq_addr = '0;
  logic [11:0] next_wreq_rqid = '0;
  logic [15:0] next_wreq_tag = '0;
  logic [31:0] next_wreq_mask = '0;
  logic [255:0] next_wreq_data = '0;
  logic next_hrd_valid = '0;
  logic next_hrd_kind = '0;
  logic [3:0] next_hrd_host = '0;
  logic [45:0] next_hrd_addr = '0;
  logic [15:0] next_hrd_tag = '0;
  logic [7:0] next_birsp_valid = '0;
  logic [7:0] next_birsp_opcode = '0;
  logic [31:0] next_birsp_host = '0;
  logic [87:0] next_birsp_bitag = '0;
  logic [3:0] next_receiver_pulse = '0;

  string test_name;
  int seed = '0;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wreq_valid = 1'b0;
    wreq_beat = 1'b0;
    wreq_addr = '0;
    wreq_rqid = '0;
    wreq_tag = '0;
    wreq_mask = '0;
    wreq_data = '0;
    hrd_valid = 1'b0;
    hrd_kind = 1'b0;
    hrd_host = '0;
    hrd_addr = '0;
    hrd_tag = '0;
    birsp_valid = '0;
    birsp_opcode = '0;
    birsp_host = '0;
    birsp_bitag = '0;
    cmt_credit = 1'b0;
    bisnp_credit = 1'b0;
    cpl_credit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // the design's own assertions start when the first core reset ends: from
  // a random start they would judge state that no reset has cleared yet
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b1);
    $asserton(0, dut);
  end

  function automatic void fail(string reason);
    bench_fail($sformatf("[%s cycle %0d] %s", test_name, cycle, reason));
  endfunction

  // per-cycle bench: sample, check, then decide the next cycle's inputs

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
    track_reset();
    sample_unit_credits();
    sample_commits();
    sample_completions();
    sample_bisnp();
    sample_inputs();
    count_receiver_credits();
    decide_writes();
    decide_reads();
    decide_responses();
    decide_receiver_credits();

    wreq_valid <= next_wreq_valid;
    wreq_beat <= next_wreq_beat;
    wreq_addr <= next_wreq_addr;
    wreq_rqid <= next_wreq_rqid;
    wreq_tag <= next_wreq_tag;
    wreq_mask <= next_wreq_mask;
    wreq_data <= next_wreq_data;
    hrd_valid <= next_hrd_valid;
    hrd_kind <= next_hrd_kind;
    hrd_host <= next_hrd_host;
    hrd_addr <= next_hrd_addr;
    hrd_tag <= next_hrd_tag;
    birsp_valid <= next_birsp_valid;
    birsp_opcode <= next_birsp_opcode;
    birsp_host <= next_birsp_host;
    birsp_bitag <= next_birsp_bitag;
    cmt_credit <= next_receiver_pulse[0];
    bisnp_credit <= next_receiver_pulse[1];
    cpl_credit <= next_receiver_pulse[3:2];
    -> cycle_done;
  end

  function automatic void track_reset();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_flushed = 1'b0;
        reset_fall_cycle = cycle;
        reset_with_ring = 1'b0;
        unit_ready = 1'b0;
        first_wreq_credit_cycle = -1;
        first_hrd_credit_cycle = -1;
        first_write_cycle = -1;
        first_read_cycle = -1;
        model.hosts_drop_all();
        wreq_credits = 0;
        hrd_credits = 0;
        wreq_credits_since_reset = 0;
        hrd_credits_since_reset = 0;
        for (int i = 0; i < LANES; i++) begin
          birsp_credits[i] = 0;
          birsp_credits_since_reset[i] = 0;
        end
        for (int r = 0; r < 4; r++) begin
          receiver_given[r] = 0;
          receiver_used[r] = 0;
          receiver_due[r].delete();
        end
        beat1_pending = 1'b0;
        answer_queue.delete();
        answers_driven.delete();
        raw_queue.delete();
        for (int i = 0; i < SLICES; i++) begin
          expected_corrected[i] = 0;
          expected_uncorrectable[i] = 0;
          expected_protocol[i] = 0;
        end
        expected_stale = 0;
      end
      if (!ring_rst_n) begin
        reset_with_ring = 1'b1;
      end
      if (!reset_flushed && cycle >= reset_fall_cycle + RESET_GRACE) begin
        model.core_reset();
        commit_open = 1'b0;
        reset_flushed = 1'b1;
        core_resets++;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_rise_cycle = cycle;
      model.epoch_after_reset(reset_with_ring);
    end
  endfunction

  function automatic bit quiet_for_reset();
    return in_reset && cycle >= reset_fall_cycle + RESET_GRACE;
  endfunction

  function automatic void note_first_credit();
    unit_ready = 1'b1;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < receiver_initial[r]; k++) begin
        receiver_due[r].push_back(cycle + 1);
      end
    end
  endfunction

  function automatic void sample_unit_credits();
    bit any;
    any = wreq_credit || hrd_credit || birsp_credit != 0;
    if (in_reset) begin
      if (any && quiet_for_reset()) begin
        fail("a credit output pulsed during the core reset");
      end
      return;
    end
    if (any && !unit_ready) begin
      note_first_credit();
    end
    if (wreq_credit && first_wreq_credit_cycle < 0) begin
      first_wreq_credit_cycle = cycle;
    end
    if (hrd_credit && first_hrd_credit_cycle < 0) begin
      first_hrd_credit_cycle = cycle;
    end
    if (wreq_credit) begin
      wreq_credits_since_reset++;
      wreq_credits++;
      if (wreq_credits > WREQ_CREDITS) begin
        fail($sformatf("the unit gave %0d write request credits, more than %0d", wreq_credits, WREQ_CREDITS));
      end
    end
    if (hrd_credit) begin
      hrd_credits_since_reset++;
      hrd_credits++;
      if (hrd_credits > HRD_CREDITS) begin
        fail($sformatf("the unit gave %0d host read credits, more than %0d", hrd_credits, HRD_CREDITS));
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (birsp_credit[i]) begin
        birsp_credits_since_reset[i]++;
        birsp_credits[i]++;
        if (birsp_credits[i] > BIRSP_CREDITS) begin
          fail($sformatf("the unit gave %0d credits on BIRsp lane %0d, more than %0d", birsp_credits[i], i, BIRSP_CREDITS));
        end
      end
    end
  endfunction

  function automatic void spend_receiver_credit(int r, string link);
    if (receiver_given[r] - receiver_used[r] < 1) begin
      fail($sformatf("the unit sent on %s without a credit", link));
    end
    receiver_used[r]++;
    insert_due(r, cycle + longint'(random_range(receiver_delay_min[r], receiver_delay_max[r])));
  endfunction

  function automatic void insert_due(int r, longint due);
    int i;
    i = receiver_due[r].size();
    while (i > 0 && receiver_due[r][i-1] > due) begin
      i--;
    end
    receiver_due[r].insert(i, due);
  endfunction

  // in the first cycles of a core reset the outputs still carry what was in flight, or a random start state
  function automatic void sample_commits();
    if (in_reset) begin
      if (cmt_valid && quiet_for_reset()) begin
        fail("cmt_valid during the core reset");
      end
      return;
    end
    if (cmt_valid) begin
      if (receiver_given[0] - receiver_used[0] < (cmt_beat ? 1 : 2)) begin
        fail($sformatf("commit beat %0d of line %012h sent with %0d credits in hand", cmt_beat, cmt_addr, receiver_given[0] - receiver_used[0]));
      end
      spend_receiver_credit(0, "cmt_");
      if (!cmt_beat) begin
        if (commit_open) begin
          fail($sformatf("commit of line %012h started before beat 1 of line %012h", cmt_addr, commit_addr0));
        end
        commit_open = 1'b1;
        commit_t0 = cycle;
        commit_addr0 = cmt_addr;
        commit_mask0 = cmt_mask;
        commit_data0 = cmt_data;
      end else begin
        if (!commit_open) begin
          fail($sformatf("commit beat 1 of line %012h without beat 0", cmt_addr));
        end
        if (cmt_addr != commit_addr0) begin
          fail($sformatf("commit beat 1 carries line %012h, beat 0 carried %012h", cmt_addr, commit_addr0));
        end
        commit_open = 1'b0;
        model.commit(cmt_addr, commit_mask0, commit_data0, cmt_mask, cmt_data, commit_t0);
        model.commit_log.push_back('{t: commit_t0, addr: cmt_addr, latency: model.last_latency});
      end
    end else if (commit_open && cycle == commit_t0 + 1) begin
      fail($sformatf("beat 1 of the commit of line %012h did not follow beat 0", commit_addr0));
    end
  endfunction

  function automatic void sample_completions();
    if (in_reset) begin
      if (cpl_valid != 0 && quiet_for_reset()) begin
        fail("cpl_valid during the core reset");
      end
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (cpl_valid[lane]) begin
        spend_receiver_credit(2 + lane, $sformatf("cpl_ lane %0d", lane));
        model.completion(lane, cpl_kind[lane], cpl_id[12*lane +: 12], cpl_tag[16*lane +: 16], cycle);
        model.completion_log.push_back('{t: cycle, lane: lane, kind: cpl_kind[lane], id: cpl_id[12*lane +: 12], tag: cpl_tag[16*lane +: 16]});
      end
    end
  endfunction

  function automatic void sample_bisnp();
    if (in_reset) begin
      if (bisnp_valid && quiet_for_reset()) begin
        fail("bisnp_valid during the core reset");
      end
      return;
    end
    if (bisnp_valid) begin
      spend_receiver_credit(1, "bisnp_");
      model.bisnp(bisnp_opcode, bisnp_hosts, bisnp_addr, bisnp_bitag, cycle);
      model.bisnp_log.push_back('{t: cycle, data: bisnp_opcode, hosts: bisnp_hosts, addr: bisnp_addr, bitag: bisnp_bitag});
      schedule_answers(bisnp_hosts, bisnp_addr, bisnp_bitag);
    end
  endfunction

  function automatic void sample_inputs();
    if (in_reset) begin
      answers_driven.delete();
      return;
    end
    if (wreq_valid && drive_counts_write) begin
      if (!wreq_beat) begin
        if (first_write_cycle < 0) begin
          first_write_cycle = cycle;
        end
        current_write_id = model.write_arrived(wreq_addr, wreq_rqid, wreq_tag, wreq_mask, wreq_data, cycle);
      end else begin
        model.write_beat1(current_write_id, wreq_mask, wreq_data);
      end
    end
    if (hrd_valid && drive_counts_read) begin
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
      end
      void'(model.read_arrived(hrd_kind, int'(hrd_host), hrd_addr, hrd_tag, cycle));
    end
    foreach (answers_driven[i]) begin
      model.answered(answers_driven[i].bitag, answers_driven[i].host, answers_driven[i].keep, cycle);
    end
    answers_driven.delete();
  endfunction

  function automatic void count_receiver_credits();
    if (cmt_credit) begin
      receiver_given[0]++;
    end
    if (bisnp_credit) begin
      receiver_given[1]++;
    end
    if (cpl_credit[0]) begin
      receiver_given[2]++;
    end
    if (cpl_credit[1]) begin
      receiver_given[3]++;
    end
  endfunction

  // senders

  function automatic bit garbage_allowed();
    return garbage_inputs && in_reset;
  endfunction

  function automatic void decide_writes();
    write_request_t r;
    next_wreq_valid = 1'b0;
    drive_counts_write = 1'b0;
    if (in_reset || !unit_ready) begin
      if (garbage_allowed() && chance(50)) begin
        next_wreq_valid = 1'b1;
        next_wreq_beat = 1'(random32());
        next_wreq_addr = random_line();
        next_wreq_mask = random32();
        next_wreq_data = random_data();
      end
      return;
    end
    if (wreq_credits == 0 && (beat1_pending ? beat_gap == 0 : write_queue.size() > 0)) begin
      write_stall_cycles++;
    end
    if (beat1_pending) begin
      if (beat_gap > 0) begin
        beat_gap--;
      end else if (wreq_credits > 0) begin
        wreq_credits--;
        beat1_pending = 1'b0;
        last_write_beat_cycle = cycle;
        next_wreq_valid = 1'b1;
        drive_counts_write = 1'b1;
        next_wreq_beat = 1'b1;
        next_wreq_addr = random_line();
        next_wreq_rqid = 12'(random32());
        next_wreq_tag = 16'(random32());
        next_wreq_mask = current_request.mask1;
        next_wreq_data = current_request.data1;
      end
    end else if (write_queue.size() > 0 && wreq_credits > 0) begin
      r = write_queue.pop_front();
      current_request = r;
      wreq_credits--;
      write_accept_cycles.push_back(cycle);
      beat1_pending = 1'b1;
      beat_gap = r.gap;
      next_wreq_valid = 1'b1;
      drive_counts_write = 1'b1;
      next_wreq_beat = 1'b0;
      next_wreq_addr = r.addr;
      next_wreq_rqid = r.rqid;
      next_wreq_tag = r.tag;
      next_wreq_mask = r.mask0;
      next_wreq_data = r.data0;
    end
  endfunction

  function automatic void decide_reads();
    read_request_t r;
    next_hrd_valid = 1'b0;
    drive_counts_read = 1'b0;
    if (in_reset || !unit_ready) begin
      if (garbage_allowed() && chance(50)) begin
        next_hrd_valid = 1'b1;
        next_hrd_kind = 1'(random32());
        next_hrd_host = 4'(random32());
        next_hrd_addr = random_line();
      end
      return;
    end
    if (read_queue.size() > 0 && hrd_credits > 0) begin
      r = read_queue.pop_front();
      hrd_credits--;
      next_hrd_valid = 1'b1;
      drive_counts_read = 1'b1;
      next_hrd_kind = r.own;
      next_hrd_host = 4'(r.host);
      next_hrd_addr = r.addr;
      next_hrd_tag = r.tag;
    end
  endfunction

  function automatic void insert_answer(answer_t a);
    int i;
    i = answer_queue.size();
    while (i > 0 && answer_queue[i-1].due > a.due) begin
      i--;
    end
    answer_queue.insert(i, a);
  endfunction

  // lane slots taken by answers of the exact round trip, per cycle
  int lane_slots[longint];

  function automatic longint take_slot(longint latest);
    longint slot;
    slot = latest;
    while (lane_slots.exists(slot) && lane_slots[slot] >= LANES) begin
      slot--;
    end
    lane_slots[slot] = lane_slots.exists(slot) ? lane_slots[slot] + 1 : 1;
    return slot;
  endfunction

  function automatic void schedule_answers(logic [15:0] hosts, line_t a, bitag_t bitag);
    answer_t entry;
    longint last;
    longint oldest;
    last = cycle + longint'(answer_round_trip);
    while (lane_slots.first(oldest) && oldest < cycle) begin
      lane_slots.delete(oldest);
    end
    for (int h = HOSTS - 1; h >= 0; h--) begin
      if (hosts[h]) begin
        entry.bitag = bitag;
        entry.host = h;
        entry.addr = a;
        entry.duplicate = 1'b0;
        entry.force_rsps = 1'b0;
        entry.keep = 1'b0;
        entry.held = hold_answers;
        // every message gets its last answer exactly answer_round_trip cycles after it, the others just before
        if (answer_exact) begin
          entry.due = take_slot(last);
        end else begin
          entry.due = cycle + longint'(random_range(answer_delay_min, answer_delay_max));
        end
        if (entry.held) begin
          entry.due = NEVER;
        end
        insert_answer(entry);
      end
    end
  endfunction

  function automatic int free_lane(ref bit [7:0] used);
    int start;
    int lane;
    start = random_range(0, LANES - 1);
    for (int i = 0; i < LANES; i++) begin
      lane = (start + i) % LANES;
      if (!used[lane] && birsp_credits[lane] > 0) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic void put_lane(int lane, bit opcode, int host, bitag_t bitag);
    next_birsp_valid[lane] = 1'b1;
    next_birsp_opcode[lane] = opcode;
    next_birsp_host[4*lane +: 4] = 4'(host);
    next_birsp_bitag[11*lane +: 11] = bitag;
    birsp_credits[lane]--;
  endfunction

  // a stream of responses to trackers that wait for nothing, on every lane into one slice
  bit flood_on = '0;
  int flood_slice = '0;
  int flood_sent = '0;

  function automatic void flood_lanes(ref bit [7:0] used);
    logic [5:0] tracker;
    for (int lane = 0; lane < LANES; lane++) begin
      if (birsp_credits[lane] > 0) begin
        // tracker numbers that no tracker carries: 28 to 31 and above 39
        tracker = (lane < 4) ? 6'(TRACKERS + lane) : 6'(40 + 3 * lane);
        used[lane] = 1'b1;
        put_lane(lane, 1'(lane), random_range(0, HOSTS - 1), {2'(model.epoch), 3'(flood_slice), tracker});
        flood_sent++;
      end
    end
  endfunction

  // a run may fix the answer to BISnpData for a line, else it is drawn
  bit keep_choice[line_t];

  function automatic bit answer_keeps(answer_t a);
    if (keep_choice.exists(a.addr)) begin
      return keep_choice[a.addr] && model.snoop_is_data(a.bitag) && model.host_caches(a.host, a.addr);
    end
    return model.host_keeps(a.bitag, a.host, keep_percent);
  endfunction

  function automatic void decide_responses();
    bit [7:0] used;
    int lane;
    int second;
    int i;
    answer_t a;
    raw_response_t raw;
    next_birsp_valid = '0;
    next_birsp_opcode = '0;
    next_birsp_host = 32'(random32());
    next_birsp_bitag = {random32(), random64()};
    used = '0;
    if (in_reset || !unit_ready) begin
      return;
    end
    if (flood_on) begin
      flood_lanes(used);
    end
    i = 0;
    while (i < raw_queue.size()) begin
      raw = raw_queue[i];
      lane = raw.lane;
      if (lane < 0) begin
        lane = free_lane(used);
      end else if (used[lane] || birsp_credits[lane] == 0) begin
        lane = -1;
      end
      if (lane < 0) begin
        i++;
        continue;
      end
      used[lane] = 1'b1;
      put_lane(lane, raw.opcode, raw.host, raw.bitag);
      raw_queue.delete(i);
    end
    while (answer_queue.size() > 0 && answer_queue[0].due <= cycle + 1) begin
      lane = free_lane(used);
      if (lane < 0) begin
        break;
      end
      a = answer_queue.pop_front();
      used[lane] = 1'b1;
      a.keep = a.force_rsps ? 1'b0 : answer_keeps(a);
      put_lane(lane, a.force_rsps ? 1'b1 : a.keep, a.host, a.bitag);
      answers_driven.push_back(a);
      if (a.duplicate) begin
        second = free_lane(used);
        if (second < 0) begin
          fail("no second lane free for a duplicate BIRsp");
        end
        used[second] = 1'b1;
        put_lane(second, a.keep, a.host, a.bitag);
      end
    end
  endfunction

  function automatic void decide_receiver_credits();
    next_receiver_pulse = '0;
    if (in_reset || !unit_ready) begin
      return;
    end
    for (int r = 0; r < 4; r++) begin
      if (receiver_due[r].size() > 0 && receiver_due[r][0] <= cycle + 1) begin
        next_receiver_pulse[r] = 1'b1;
        void'(receiver_due[r].pop_front());
      end
    end
  endfunction

  // register ring

  logic [15:0] ring_rx_data[$];
  longint ring_rx_cycle[$];
  longint ring_cycle = 0;
  longint ring_release_cycle = 0;
  longint ring_reset_cycle = 0;
  bit ring_busy = '0;
  bit ring_in_reset = '0;
  int ring_resets = '0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_resets++;
        ring_reset_cycle = ring_cycle;
      end
      ring_in_reset = 1'b1;
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release_cycle = ring_cycle;
    end
    if (ring_out_valid && !(ring_in_reset && ring_cycle - ring_reset_cycle < 2)) begin
      if (ring_in_reset || ring_cycle - ring_release_cycle < 3) begin
        fail("ring_out_valid during a ring reset or in the three ring_clk cycles after it");
      end
      if (!ring_busy) begin
        fail($sformatf("ring flit %04h with no access outstanding", ring_out_data));
      end
      ring_rx_data.push_back(ring_out_data);
      ring_rx_cycle.push_back(ring_cycle);
    end
  end

  // one process serves every ring access, so the protocol code exists once
  bit ring_request_pending = '0;
  bit ring_request_write = '0;
  int ring_request_hop = '0;
  logic [7:0] ring_request_address = '0;
  logic [15:0] ring_request_value = '0;
  bit ring_request_aligned = '0;
  bit ring_result_error = '0;
  logic [15:0] ring_result_data = '0;
  bit ring_result_lost = '0;

  initial begin
    forever begin
      wait (ring_request_pending);
      ring_serve();
      ring_request_pending = 1'b0;
    end
  end

  // an aligned request already stands just after a ring_clk edge, so its header goes out at once
  task automatic ring_serve();
    logic [15:0] header;
    logic [15:0] response;
    int resets;
    int waited;
    bit write;
    int hop;
    logic [7:0] address;
    logic [15:0] value;
    write = ring_request_write;
    hop = ring_request_hop;
    address = ring_request_address;
    value = ring_request_value;
    header = {write ? 2'b01 : 2'b00, 1'b0, 4'(hop), 1'b0, address};
    ring_rx_data.delete();
    ring_rx_cycle.delete();
    ring_busy = 1'b1;
    resets = ring_resets;
    ring_result_lost = 1'b0;
    ring_result_error = 1'b0;
    ring_result_data = '0;
    if (!ring_request_aligned) begin
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #1;
    ring_in_data = write ? value : 16'(random32());
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'(random32());
    waited = 0;
    while (ring_rx_data.size() < 2) begin
      @(posedge ring_clk);
      #1;
      if (ring_resets != resets) begin
        ring_result_lost = 1'b1;
        ring_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("no ring response to the %s of hop %0d address %02h", write ? "write" : "read", hop, address));
      end
    end
    response = ring_rx_data[0];
    if (ring_rx_cycle[1] != ring_rx_cycle[0] + 1) begin
      fail("the ring response's data flit did not follow its header");
    end
    if (response[15:14] != (write ? 2'b11 : 2'b10) || response[7:0] != address || response[8] != 1'b0) begin
      fail($sformatf("ring response header %04h to a %s of hop %0d address %02h", response, write ? "write" : "read", hop, address));
    end
    ring_result_error = response[13];
    ring_result_data = ring_rx_data[1];
    if (ring_result_error && ring_result_data != 0) begin
      fail($sformatf("ring error response of hop %0d address %02h carries data %04h", hop, address, ring_result_data));
    end
    if (!ring_result_error && write && ring_result_data != value) begin
      fail($sformatf("ring write response of hop %0d address %02h carries data %04h, written %04h", hop, address, ring_result_data, value));
    end
    repeat (2) @(posedge ring_clk);
    #1;
    if (ring_rx_data.size() != 2) begin
      fail("the ring returned more than one response");
    end
    ring_busy = 1'b0;
  endtask

  bit ring_taken = '0;

  task automatic ring_access(input bit write, input int hop, input logic [7:0] address, input logic [15:0] value,
                             input bit aligned, output bit error, output logic [15:0] data, output bit lost);
    while (ring_taken) begin
      @(ring_taken);
    end
    ring_taken = 1'b1;
    ring_request_write = write;
    ring_request_hop = hop;
    ring_request_address = address;
    ring_request_value = value;
    ring_request_aligned = aligned;
    ring_request_pending = 1'b1;
    wait (!ring_request_pending);
    error = ring_result_error;
    data = ring_result_data;
    lost = ring_result_lost;
    ring_taken = 1'b0;
  endtask

  task automatic reg_read(input int hop, input logic [7:0] address, output logic [15:0] value);
    bit error;
    bit lost;
    ring_access(1'b0, hop, address, 16'h0, 1'b0, error, value, lost);
    if (lost || error) begin
      fail($sformatf("ring read of hop %0d address %02h failed (error %0d, lost %0d)", hop, address, error, lost));
    end
  endtask

  task automatic reg_write(input int hop, input logic [7:0] address, input logic [15:0] value);
    bit error;
    bit lost;
    logic [15:0] data;
    ring_access(1'b1, hop, address, value, 1'b0, error, data, lost);
    if (lost || error) begin
      fail($sformatf("ring write of hop %0d address %02h failed (error %0d, lost %0d)", hop, address, error, lost));
    end
  endtask

  task automatic expect_reg(input int hop, input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(hop, address, value);
    if (value != expected) begin
      fail($sformatf("%s: hop %0d register %02h reads %04h, expected %04h", what, hop, address, value, expected));
    end
  endtask

  task automatic expect_ring_error(input bit write, input int hop, input logic [7:0] address, input string what);
    bit error;
    bit lost;
    logic [15:0] data;
    ring_access(write, hop, address, 16'h5a5a, 1'b0, error, data, lost);
    if (lost || !error) begin
      fail($sformatf("%s: no error response (lost %0d, data %04h)", what, lost, data));
    end
    if (data != 0 && !write) begin
      fail($sformatf("%s: error response carries data %04h", what, data));
    end
  endtask

  function automatic logic [15:0] saturated(int count);
    return (count > 16'hffff) ? 16'hffff : 16'(count);
  endfunction

  // every error counter of the unit against the errors that the run caused
  task automatic check_error_counters(string what);
    expect_reg(0, REG_STALE_RESPONSES, saturated(expected_stale), {what, ": STALE_RESPONSES"});
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s + 1, REG_ECC_CORRECTED, saturated(expected_corrected[s]), $sformatf("%s: ECC_CORRECTED of slice %0d", what, s));
      expect_reg(s + 1, REG_ECC_UNCORRECTABLE, saturated(expected_uncorrectable[s]), $sformatf("%s: ECC_UNCORRECTABLE of slice %0d", what, s));
      expect_reg(s + 1, REG_PROTOCOL_ERRORS, saturated(expected_protocol[s]), $sformatf("%s: PROTOCOL_ERRORS of slice %0d", what, s));
    end
  endtask

  // test helpers

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  function automatic mask_t random_mask();
    int pick;
    pick = random_range(0, 9);
    if (pick < 5) begin
      return 32'hffff_ffff;
    end else if (pick < 9) begin
      return random32();
    end
    return 32'h0;
  endfunction

  function automatic void send_write(line_t a, int gap = 0);
    write_request_t r;
    r.addr = a;
    r.rqid = 12'(random32());
    r.tag = next_write_tag;
    next_write_tag++;
    r.mask0 = random_mask();
    r.mask1 = random_mask();
    r.data0 = random_data();
    r.data1 = random_data();
    r.gap = gap;
    write_queue.push_back(r);
  endfunction

  function automatic void send_read(bit own, int host, line_t a);
    read_request_t r;
    r.own = own;
    r.host = host;
    r.addr = a;
    r.tag = next_read_tag[host];
    next_read_tag[host]++;
    read_queue.push_back(r);
  endfunction

  // the write reaches l0 gap cycles after the read, or before it for a negative gap
  task automatic send_read_and_write(bit own, int host, line_t r, line_t w, int gap);
    if (gap >= WRITE_PORT_CYCLES) begin
      send_read(own, host, r);
      wait_cycles(gap - WRITE_PORT_CYCLES);
      send_write(w, 0);
    end else begin
      send_write(w, 0);
      wait_cycles(WRITE_PORT_CYCLES - gap);
      send_read(own, host, r);
    end
  endtask

  function automatic bit read_queued(int host, line_t a);
    if (drive_counts_read && next_hrd_host == 4'(host) && next_hrd_addr == a) begin
      return 1'b1;
    end
    foreach (read_queue[i]) begin
      if (read_queue[i].host == host && read_queue[i].addr == a) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit bench_idle();
    return model.quiet() && write_queue.size() == 0 && read_queue.size() == 0 && !beat1_pending && !drive_counts_read
        && answer_queue.size() == 0 && raw_queue.size() == 0 && !commit_open;
  endfunction

  int quiet_limit = '0;
  bit quiet_pending = '0;

  initial begin
    forever begin
      wait (quiet_pending);
      quiet_serve();
      quiet_pending = 1'b0;
    end
  end

  task automatic quiet_serve();
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(cycle_done);
      waited++;
      if (waited > quiet_limit) begin
        fail($sformatf("no progress for %0d cycles: %s; bench holds %0d writes, %0d reads, %0d answers",
                       quiet_limit, model.outstanding(), write_queue.size(), read_queue.size(), answer_queue.size()));
      end
    end
    wait_cycles(16);
    if (!bench_idle()) begin
      fail("the unit sent more after all work was done");
    end
    if (wreq_credits != WREQ_CREDITS || hrd_credits != HRD_CREDITS) begin
      fail($sformatf("idle unit holds back credits: %0d of %0d write, %0d of %0d host read", wreq_credits, WREQ_CREDITS, hrd_credits, HRD_CREDITS));
    end
    for (int i = 0; i < LANES; i++) begin
      if (birsp_credits[i] != BIRSP_CREDITS) begin
        fail($sformatf("idle unit holds back BIRsp lane %0d credits: %0d of %0d", i, birsp_credits[i], BIRSP_CREDITS));
      end
    end
  endtask

  task automatic wait_quiet(int limit = 40000);
    quiet_limit = limit;
    quiet_pending = 1'b1;
    wait (!quiet_pending);
  endtask

  task automatic wait_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (!(unit_ready && wreq_credits_since_reset >= WREQ_CREDITS && hrd_credits_since_reset >= HRD_CREDITS && birsp_returned())) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the unit did not return its credits within %0d cycles of the reset (%0d write, %0d host read)",
                       limit, wreq_credits_since_reset, hrd_credits_since_reset));
      end
    end
  endtask

  function automatic bit birsp_returned();
    for (int i = 0; i < LANES; i++) begin
      if (birsp_credits_since_reset[i] < BIRSP_CREDITS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // rst_n low for exactly cycles periods, asserted between edges
  task automatic core_reset(int cycles = 64);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles = 8);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic learn_epoch();
    logic [15:0] value;
    reg_read(0, REG_EPOCH, value);
    if (model.epoch >= 0 && int'(value[1:0]) != model.epoch) begin
      fail($sformatf("EPOCH reads %0d, expected %0d", value[1:0], model.epoch));
    end
    model.epoch = int'(value[1:0]);
  endtask

  // both resets from time zero at their minimum lengths
  task automatic start_unit();
    fork
      begin
        repeat (64) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    wait_ready();
    repeat (4) @(posedge ring_clk);
    learn_epoch();
    expect_reg(0, REG_UNIT_STATUS, 16'hffff, "UNIT_STATUS after reset");
  endtask

  task automatic release_answers(line_t a, bit all_lines, int delay = 1);
    answer_t kept[$];
    answer_t released[$];
    foreach (answer_queue[i]) begin
      if (answer_queue[i].held && (all_lines || answer_queue[i].addr == a)) begin
        released.push_back(answer_queue[i]);
      end else begin
        kept.push_back(answer_queue[i]);
      end
    end
    answer_queue = kept;
    foreach (released[i]) begin
      released[i].held = 1'b0;
      released[i].due = cycle + longint'(delay);
      insert_answer(released[i]);
    end
  endtask

  function automatic void mark_answers(line_t a, bit duplicate, bit force_rsps);
    foreach (answer_queue[i]) begin
      if (answer_queue[i].addr == a) begin
        answer_queue[i].duplicate = duplicate;
        answer_queue[i].force_rsps = force_rsps;
      end
    end
  endfunction

  function automatic void set_delays(int low, int high);
    answer_exact = 1'b0;
    answer_delay_min = low;
    answer_delay_max = high;
  endfunction

  function automatic void set_backpressure(int low, int high);
    for (int r = 0; r < 4; r++) begin
      receiver_delay_min[r] = low;
      receiver_delay_max[r] = high;
    end
  endfunction

  // the rate at which the unit took lines on wreq_, from the first line's beat 0 to the last line's beat 1.
  // the unit holds back credits whenever it cannot keep up, so this is its sustained rate
  function automatic real accepted_rate();
    int n;
    n = write_accept_cycles.size();
    if (n < 16 || last_write_beat_cycle < write_accept_cycles[0]) begin
      fail($sformatf("too few accepted lines (%0d) to measure a rate", n));
    end
    return 64.0 * real'(n) / (real'(last_write_beat_cycle - write_accept_cycles[0] + 1) * period_ns);
  endfunction

  function automatic void start_stream();
    model.commit_times.delete();
    write_accept_cycles.delete();
    write_stall_cycles = 0;
  endfunction

  function automatic real window_rate(int first_percent, int last_percent);
    int n;
    int first;
    int last;
    longint span;
    n = model.commit_times.size();
    first = n * first_percent / 100;
    last = n * last_percent / 100 - 1;
    if (n < 16 || last <= first) begin
      fail($sformatf("too few commits (%0d) to measure a rate", n));
    end
    span = model.commit_times[last] - model.commit_times[first];
    return 64.0 * real'(last - first) / (real'(span) * period_ns);
  endfunction

  task automatic wait_bisnp(int mark, line_t a, int limit = 2000);
    int waited;
    waited = 0;
    while (model.count_bisnp(mark, a) == 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no BISnp for line %012h within %0d cycles", a, limit));
      end
    end
  endtask

  // a quiet write whose commit latency is measured
  task automatic timed_write(line_t a, output longint latency);
    int mark;
    wait_quiet();
    mark = model.commit_log.size();
    send_write(a, 0);
    wait_quiet();
    latency = model.last_latency;
  endtask

  // same slice, same set, fresh tags
  function automatic line_t set_line(int slice, int set, int index);
    return make_line(slice, set, {8'(index), 27'(random32())});
  endfunction

  // background traffic over a pool of lines

  bit traffic_on = '0;
  line_t traffic_pool[$];
  int traffic_write_percent = 40;
  int traffic_read_percent = 25;
  int traffic_own_percent = 30;
  int traffic_drop_percent = 3;

  function automatic line_t pool_line();
    return traffic_pool[random_range(0, traffic_pool.size() - 1)];
  endfunction

  task automatic background_traffic();
    line_t a;
    int h;
    while (traffic_on) begin
      @(cycle_done);
      if (write_queue.size() < 4 && chance(traffic_write_percent)) begin
        send_write(pool_line(), chance(gap_percent) ? random_range(1, 3) : 0);
      end
      if (read_queue.size() < 3 && chance(traffic_read_percent)) begin
        a = pool_line();
        h = random_range(0, HOSTS - 1);
        if (!model.host_reading(h, a) && !read_queued(h, a)) begin
          send_read(chance(traffic_own_percent), h, a);
        end
      end
      if (chance(traffic_drop_percent)) begin
        a = pool_line();
        h = random_range(0, HOSTS - 1);
        if (model.host_caches(h, a)) begin
          model.silent_drop(h, a);
        end
      end
    end
  endtask

  function automatic void fill_pool();
    traffic_pool.delete();
    for (int i = 0; i < 10; i++) begin
      traffic_pool.push_back(set_line(1, 9, i));
    end
    for (int i = 0; i < 6; i++) begin
      traffic_pool.push_back(set_line(5, 40, i));
    end
    for (int i = 0; i < 16; i++) begin
      traffic_pool.push_back(random_line());
    end
  endfunction

  function automatic int nth_host(logic [15:0] hosts, int n);
    int seen;
    seen = 0;
    for (int h = 0; h < HOSTS; h++) begin
      if (hosts[h]) begin
        if (seen == n) begin
          return h;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // workload: misses, streams, one slice, then snooped lines

  task automatic measure_stream(string name, int kind, int count, output real rate);
    line_t base;
    line_t a;
    base = random_line();
    base[15:0] = '0;
    start_stream();
    for (int i = 0; i < count; i++) begin
      case (kind)
        0: a = random_line();
        1: a = base + 46'(i);
        2: a = base + 46'(64 * i);
        default: begin
          a = (base + 46'(i)) << 3;
          a[2:0] = slice_of(a);
        end
      endcase
      send_write(a, 0);
    end
    wait_quiet(8 * count + 2000);
    rate = window_rate(25, 95);
    if (kind != 0) begin
      $display("FIGURE %s %0.3f", name, rate);
    end
  endtask

  // the rates on random lines are the lowest over RATE_SEEDS streams, each drawn from its own seed
  localparam int RATE_SEEDS = 5;
  localparam int MISS_LINES = 400;
  localparam int SNOOP_LINES = 160;

  function automatic int stream_seed(int stream);
    return RATE_SEEDS * (seed - 1) + stream + 1;
  endfunction

  // a host reads every line again once its commit has left
  bit consumer_on = 1'b0;
  int consumer_mark = 0;

  task automatic consumer();
    int seen;
    seen = consumer_mark;
    while (consumer_on) begin
      @(cycle_done);
      while (seen < model.commit_log.size()) begin
        send_read(1'b0, random_range(0, HOSTS - 1), model.commit_log[seen].addr);
        seen++;
      end
    end
  endtask

  task automatic test_workload();
    longint latency;
    longint worst;
    longint latencies[SLICES];
    line_t lines[$];
    logic [15:0] sharers[$];
    bit own[$];
    logic [15:0] expected[line_t];
    int pick;
    int count;
    int mark;
    real rate;
    real lowest;
    real accepted;
    real round_trip;

    start_unit();

    // uncontended misses, one in each slice
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      timed_write(make_line(s, random_range(0, 255), 35'(random64())), latency);
      latencies[s] = latency;
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE miss_latency_cycles %0d", worst);
    for (int s = 0; s < SLICES; s++) begin
      if (latencies[s] != MISS_LATENCY) begin
        fail($sformatf("an uncontended miss in slice %0d left on cmt_ %0d cycles after wreq_, expected %0d", s, latencies[s], MISS_LATENCY));
      end
    end

    lowest = 0.0;
    for (int k = 0; k < RATE_SEEDS; k++) begin
      seed_random(stream_seed(k));
      measure_stream("miss_write_gbps", 0, MISS_LINES, rate);
      accepted = accepted_rate();
      $display("seed %0d miss_write_gbps %0.3f (commit window %0.3f, %0d cycles without a credit)",
               stream_seed(k), accepted, rate, write_stall_cycles);
      if (k == 0 || accepted < lowest) begin
        lowest = accepted;
      end
    end
    $display("FIGURE miss_write_gbps %0.3f", lowest);
    measure_stream("seq_write_gbps", 1, 1000, rate);
    measure_stream("stride4k_write_gbps", 2, 1000, rate);
    measure_stream("one_slice_write_gbps", 3, 400, rate);

    // hosts read the lines of every seed first, with 1 to 16 sharers each
    for (int i = 0; i < RATE_SEEDS * SNOOP_LINES; i++) begin
      if (i % SNOOP_LINES == 0) begin
        seed_random(stream_seed(i / SNOOP_LINES));
      end
      pick = random_range(0, 99);
      if (pick < 40) begin
        count = 1;
      end else if (pick < 70) begin
        count = random_range(2, 4);
      end else if (pick < 90) begin
        count = random_range(5, 15);
      end else begin
        count = 16;
      end
      lines.push_back(random_line());
      sharers.push_back(random_hosts(count));
      own.push_back(count == 1 && chance(30));
      expected[lines[i]] = sharers[i];
    end
    for (int r = 0; r < HOSTS; r++) begin
      foreach (lines[i]) begin
        if (popcount16(sharers[i]) > r) begin
          send_read(own[i], nth_host(sharers[i], r), lines[i]);
        end
      end
    end
    wait_quiet(60000);

    // then every line is written once, seed by seed, with BIRsp 249 cycles after each BISnp, and read again once written
    model.round_trip_sum = 0.0;
    model.round_trip_count = 0;
    answer_exact = 1'b1;
    answer_round_trip = 249;
    mark = model.bisnp_log.size();
    consumer_mark = model.commit_log.size();
    consumer_on = 1'b1;
    fork
      consumer();
    join_none
    lowest = 0.0;
    for (int k = 0; k < RATE_SEEDS; k++) begin
      start_stream();
      for (int i = k * SNOOP_LINES; i < (k + 1) * SNOOP_LINES; i++) begin
        send_write(lines[i], 0);
      end
      wait_quiet(60000);
      rate = window_rate(20, 95);
      accepted = accepted_rate();
      $display("seed %0d snoop_write_gbps %0.3f (commit window %0.3f, %0d cycles without a credit)",
               stream_seed(k), accepted, rate, write_stall_cycles);
      if (k == 0 || accepted < lowest) begin
        lowest = accepted;
      end
    end
    consumer_on = 1'b0;
    answer_exact = 1'b0;
    check_error_counters("after the workload");
    round_trip = model.round_trip_sum / real'(model.round_trip_count);
    $display("FIGURE snoop_write_gbps %0.3f", lowest);
    $display("FIGURE snoop_round_trip_cycles %0.2f", round_trip);
    if (model.bisnp_log.size() - mark != lines.size()) begin
      fail($sformatf("%0d snooped writes sent %0d BISnp", lines.size(), model.bisnp_log.size() - mark));
    end
    for (int i = mark; i < model.bisnp_log.size(); i++) begin
      if (!expected.exists(model.bisnp_log[i].addr)) begin
        fail($sformatf("BISnp for line %012h, which no host read", model.bisnp_log[i].addr));
      end
      if (model.bisnp_log[i].hosts != expected[model.bisnp_log[i].addr] || model.bisnp_log[i].data) begin
        fail($sformatf("snooped write of line %012h sent BISnp%s to hosts %04h, the line's sharers are %04h", model.bisnp_log[i].addr,
                       model.bisnp_log[i].data ? "Data" : "Inv", model.bisnp_log[i].hosts, expected[model.bisnp_log[i].addr]));
      end
    end
  endtask

  // memory BIST

  task automatic wait_bist_done(output logic [15:0] control);
    int polls;
    polls = 0;
    control = 16'h1;
    while (control[0]) begin
      reg_read(0, REG_BIST_CONTROL, control);
      polls++;
      if (polls > 200) begin
        fail("the memory BIST run did not end");
      end
    end
  endtask

  task automatic check_bist_result(string what, output int failures);
    logic [15:0] value;
    failures = 0;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(s + 1, REG_BIST_RESULT, value);
      if (value[15:11] != 0) begin
        fail($sformatf("%s: BIST_RESULT of slice %0d sets unused bits (%04h)", what, s, value));
      end
      for (int m = 0; m < 11; m++) begin
        failures += int'(value[m]);
      end
    end
  endtask

  task automatic check_slices_open(string what);
    logic [15:0] value;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(s + 1, REG_SLICE_STATUS, value);
      if (!value[0] || !value[1] || value[2] || value[15:8] != 0) begin
        fail($sformatf("%s: SLICE_STATUS of slice %0d reads %04h", what, s, value));
      end
    end
    expect_reg(0, REG_UNIT_STATUS, 16'hffff, what);
  endtask

  task automatic short_traffic(int writes, int reads);
    line_t read_lines[$];
    int mark;
    for (int i = 0; i < writes; i++) begin
      send_write(random_line(), random_range(0, 2));
    end
    for (int i = 0; i < reads; i++) begin
      read_lines.push_back(random_line());
      send_read(chance(30), i % HOSTS, read_lines[i]);
    end
    wait_quiet();
    mark = model.bisnp_log.size();
    foreach (read_lines[i]) begin
      send_write(read_lines[i], 0);
    end
    wait_quiet();
    foreach (read_lines[i]) begin
      model.expect_bisnp(mark, read_lines[i], 1'b0, 16'(1) << (i % HOSTS), 1'b0, "a write after a tracked read");
    end
  endtask

  // a write and a host read of one line in every slice wait out a run and meet at l0 when the slices reopen
  line_t order_line[SLICES];
  int order_host[SLICES];
  logic [15:0] order_tag[SLICES];
  int order_commit_mark;
  int order_completion_mark;
  int order_bisnp_mark;

  task automatic send_order_pairs(int first_host);
    order_commit_mark = model.commit_log.size();
    order_completion_mark = model.completion_log.size();
    order_bisnp_mark = model.bisnp_log.size();
    for (int s = 0; s < SLICES; s++) begin
      order_line[s] = make_line(s, random_range(0, 255), 35'(random64()));
      order_host[s] = (first_host + s) % HOSTS;
      order_tag[s] = next_read_tag[order_host[s]];
      send_write(order_line[s], 0);
      send_read(1'b0, order_host[s], order_line[s]);
    end
  endtask

  // checked is clear for a slice whose order the ports leave free, and every line that a host still holds is written after
  task automatic check_order_pairs(bit write_first, bit checked[SLICES], string what);
    longint t_commit;
    longint t_read;
    bit held[SLICES];
    int mark;
    for (int s = 0; s < SLICES; s++) begin
      t_commit = model.commit_cycle(order_commit_mark, order_line[s]);
      t_read = model.read_tracked_cycle(order_completion_mark, order_host[s], order_tag[s]);
      if (t_commit < 0 || t_read < 0) begin
        fail($sformatf("%s: the write or the host read of line %012h in slice %0d did not complete", what, order_line[s], s));
      end
      if (checked[s] && write_first) begin
        model.expect_no_bisnp(order_bisnp_mark, order_line[s], $sformatf("%s, slice %0d, write first", what, s));
        if (t_read <= t_commit) begin
          fail($sformatf("%s: slice %0d tracked the host read in cycle %0d, before the write committed in cycle %0d", what, s, t_read, t_commit));
        end
      end
      if (checked[s] && !write_first) begin
        model.expect_bisnp(order_bisnp_mark, order_line[s], 1'b0, 16'(1) << order_host[s], 1'b0, $sformatf("%s, slice %0d, read first", what, s));
        if (t_commit <= t_read) begin
          fail($sformatf("%s: slice %0d committed the write in cycle %0d, before it tracked the host read in cycle %0d", what, s, t_commit, t_read));
        end
      end
    end
    mark = model.bisnp_log.size();
    for (int s = 0; s < SLICES; s++) begin
      held[s] = model.cached_hosts(order_line[s]) != 0;
      if (held[s]) begin
        send_write(order_line[s], 0);
      end
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      if (held[s]) begin
        model.expect_bisnp(mark, order_line[s], 1'b0, 16'(1) << order_host[s], 1'b0, $sformatf("%s, a write after the pair in slice %0d", what, s));
      end
    end
  endtask

  task automatic test_bist();
    logic [15:0] control;
    logic [15:0] value;
    logic [15:0] cycles;
    longint t_request;
    longint t_done;
    int failures;
    int mark;
    longint hold_offset;
    bit ran;
    bit every_slice[SLICES];
    line_t x;
    line_t y;

    start_unit();

    // the measured run
    t_request = cycle;
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    reg_read(1, REG_SLICE_STATUS, value);
    if (!value[2]) begin
      fail($sformatf("SLICE_STATUS of slice 0 reads %04h during a run, L0 not closed", value));
    end
    send_order_pairs(0);
    wait_bist_done(control);
    t_done = cycle;
    reg_read(0, REG_BIST_CYCLES, cycles);
    check_bist_result("the measured run", failures);
    $display("FIGURE bist_cycles %0d", cycles);
    $display("FIGURE bist_macros_passed %0d", 88 - failures);
    if (control[2:1] != 2'b01) begin
      fail($sformatf("BIST_CONTROL reads %04h after the run, expected done without refusal", control));
    end
    if (failures != 0) begin
      fail($sformatf("%0d macros failed the march", failures));
    end
    if (cycles < MARCH_OPERATIONS || cycles >= BIST_LIMIT_CYCLES || longint'(cycles) > t_done - t_request) begin
      fail($sformatf("BIST_CYCLES reads %0d; the bench saw the run end %0d cycles after its request", cycles, t_done - t_request));
    end
    wait_quiet();
    every_slice = '{default: 1'b1};
    check_order_pairs(1'b1, every_slice, "the first run after a core reset");
    check_slices_open("after the measured run");
    short_traffic(20, 8);

    // refused while a filter entry is valid
    x = random_line();
    send_read(1'b0, 2, x);
    wait_quiet();
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    wait_bist_done(control);
    if (control[2:1] != 2'b10) begin
      fail($sformatf("BIST_CONTROL reads %04h after a start with a valid filter entry, expected refused", control));
    end
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h0004, 1'b0, "a write after a refused start");

    // refused while a tracker waits for BIRsp
    y = random_line();
    send_read(1'b0, 3, y);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(y, 0);
    wait_bisnp(mark, y);
    hold_answers = 1'b0;
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    wait_bist_done(control);
    if (control[2:1] != 2'b10) begin
      fail($sformatf("BIST_CONTROL reads %04h after a start with an active tracker, expected refused", control));
    end
    release_answers(y, 1'b0);
    wait_quiet();
    check_slices_open("after two refused starts");

    // traffic that arrives during a run waits for it, and one read meets the start
    model_bist_start_on_accepted_read(hold_offset);
    for (int s = 0; s < SLICES; s++) begin
      send_write(make_line(s, random_range(0, 255), 35'(random64())), 0);
    end
    wait_quiet();
    traffic_during_run(hold_offset, ran);
    if (!ran) begin
      traffic_during_run(-1, ran);
    end

    // a core reset aborts a run
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    wait_cycles(300);
    reg_read(0, REG_BIST_CONTROL, control);
    if (!control[0]) begin
      fail($sformatf("BIST_CONTROL reads %04h in mid-run", control));
    end
    core_reset(64);
    wait_ready();
    learn_epoch();
    reg_read(0, REG_BIST_CONTROL, control);
    if (control[2:0] != 3'b000) begin
      fail($sformatf("BIST_CONTROL reads %04h after a core reset in mid-run", control));
    end
    check_slices_open("after a core reset in mid-run");
    short_traffic(20, 8);
  endtask

  // a stream of host reads meets a start, and the read held longest shows where the hold closed
  task automatic model_bist_start_on_accepted_read(output longint hold_offset);
    line_t lines[$];
    logic [15:0] control;
    longint t_request;
    longint worst;
    int read_mark;
    int mark;
    read_mark = model.read_log.size();
    for (int i = 0; i < 160; i++) begin
      lines.push_back(random_line());
      send_read(1'b0, i % HOSTS, lines[i]);
    end
    wait_cycles(30);
    t_request = cycle;
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    wait_bist_done(control);
    if (control[2:1] == 2'b00 || control[2:1] == 2'b11) begin
      fail($sformatf("BIST_CONTROL reads %04h after a start among arriving reads", control));
    end
    wait_quiet();
    mark = model.bisnp_log.size();
    foreach (lines[i]) begin
      send_write(lines[i], 0);
    end
    wait_quiet();
    foreach (lines[i]) begin
      model.expect_bisnp(mark, lines[i], 1'b0, 16'(1) << (i % HOSTS), 1'b0, "a read accepted around a BIST start");
    end
    worst = -1;
    hold_offset = 60;
    for (int i = read_mark; i < model.read_log.size(); i++) begin
      if (model.read_log[i].t_done - model.read_log[i].t_arrival > worst) begin
        worst = model.read_log[i].t_done - model.read_log[i].t_arrival;
        hold_offset = model.read_log[i].t_arrival - t_request;
      end
    end
  endtask

  // a run with writes, host reads and a second request sent during it, and with early_offset set one more read
  // sent that many cycles after the start, which may get in first and have the start refused
  task automatic traffic_during_run(input longint early_offset, output bit ran);
    logic [15:0] control;
    longint t_request;
    longint t_done;
    int failures;
    int mark;
    int commit_mark;
    int completion_mark;
    line_t early;
    line_t during[$];
    bit checked[SLICES];
    string outcome;
    early = random_line();
    commit_mark = model.commit_log.size();
    completion_mark = model.completion_log.size();
    t_request = cycle;
    fork
      reg_write(0, REG_BIST_CONTROL, 16'h0001);
      begin
        if (early_offset >= 0) begin
          wait_cycles(early_offset > 2 ? int'(early_offset) - 2 : 0);
          send_read(1'b0, 12, early);
        end
      end
    join
    reg_read(0, REG_BIST_CONTROL, control);
    ran = control[0];
    if (!ran && !(early_offset >= 0 && control[2])) begin
      fail($sformatf("BIST_CONTROL reads %04h just after a start, not running", control));
    end
    if (ran) begin
      send_order_pairs(8);
      for (int i = 0; i < 4; i++) begin
        send_write(random_line(), i);
        during.push_back(random_line());
        send_read(1'b0, 4 + i, during[i]);
      end
      reg_write(0, REG_BIST_CONTROL, 16'h0001);
    end
    wait_bist_done(control);
    t_done = cycle;
    if (ran && control[2:1] != 2'b01) begin
      fail($sformatf("BIST_CONTROL reads %04h after a run with traffic waiting, expected done", control));
    end
    if (t_done - t_request > BIST_LIMIT_CYCLES + 1000) begin
      fail($sformatf("a run with a second request made during it ended %0d cycles after the first", t_done - t_request));
    end
    wait_quiet();
    if (ran) begin
      for (int i = commit_mark; i < model.commit_log.size(); i++) begin
        if (model.commit_log[i].t < t_request + MARCH_OPERATIONS + FILTER_INIT_CYCLES) begin
          fail($sformatf("a write sent during the run committed in cycle %0d, the run was requested in cycle %0d", model.commit_log[i].t, t_request));
        end
      end
      for (int i = completion_mark; i < model.completion_log.size(); i++) begin
        if (model.completion_log[i].t < t_request + MARCH_OPERATIONS + FILTER_INIT_CYCLES) begin
          fail($sformatf("a request sent during the run completed in cycle %0d, the run was requested in cycle %0d", model.completion_log[i].t, t_request));
        end
      end
      check_bist_result("the run with traffic waiting", failures);
      if (failures != 0) begin
        fail($sformatf("%0d macros failed the march with traffic waiting", failures));
      end

      // the early read, if it waited out the run too, was the first read of its slice
      for (int s = 0; s < SLICES; s++) begin
        checked[s] = !(early_offset >= 0 && s == int'(slice_of(early)));
      end
      check_order_pairs(1'b0, checked, "a run after writes in every slice");
    end
    mark = model.bisnp_log.size();
    foreach (during[i]) begin
      send_write(during[i], 0);
    end
    if (early_offset >= 0) begin
      send_write(early, 0);
    end
    wait_quiet();
    foreach (during[i]) begin
      model.expect_bisnp(mark, during[i], 1'b0, 16'(1) << (4 + i), 1'b0, "a write to a line read during a run");
    end
    if (early_offset >= 0) begin
      model.expect_bisnp(mark, early, 1'b0, 16'h1000, 1'b0, $sformatf("a read sent %0d cycles after a BIST start", early_offset - 2));
      outcome = ran ? "run" : "refused";
      $display("a read sent %0d cycles after a BIST start request: start %s", early_offset - 2, outcome);
    end
  endtask

  // collisions

  task automatic collide_same_line();
    line_t x;
    logic [15:0] hosts;
    int mark;
    x = make_line(2, 10, 35'(random64()));

    // three writes and a host read of one line, no sharer
    send_write(x, 0);
    send_write(x, 1);
    send_write(x, 0);
    send_read(1'b0, 6, x);
    wait_quiet();

    // the same behind a write that waits for its BIRsp
    send_read(1'b0, 3, x);
    wait_quiet();
    hosts = model.cached_hosts(x);
    set_delays(150, 150);
    mark = model.bisnp_log.size();
    send_write(x, 0);
    send_write(x, 2);
    send_write(x, 0);
    send_read(1'b0, 9, x);
    wait_quiet();
    set_delays(5, 40);
    for (int i = mark; i < model.bisnp_log.size(); i++) begin
      if (model.bisnp_log[i].addr == x) begin
        // host 9's read may be tracked ahead of the first write
        if ((model.bisnp_log[i].hosts & ~16'h0200) != hosts || model.bisnp_log[i].data) begin
          fail($sformatf("the first write to a line held by hosts %04h sent BISnp to %04h", hosts, model.bisnp_log[i].hosts));
        end
        break;
      end
    end

    // own and shared reads between writes of the line
    send_write(x, 0);
    send_read(1'b1, 4, x);
    send_write(x, 0);
    send_read(1'b0, 5, x);
    send_write(x, 0);
    wait_quiet();
    send_write(x, 0);
    wait_quiet();
  endtask

  task automatic collide_same_set();
    line_t x[8];
    line_t y[2];
    logic [15:0] sharers[8];
    logic [15:0] valid_before;
    logic [15:0] value;
    int mark;
    for (int i = 0; i < 8; i++) begin
      x[i] = set_line(4, 33, i);
    end
    y[0] = set_line(4, 33, 10);
    y[1] = set_line(4, 33, 11);
    reg_read(5, REG_VALID_COUNT, valid_before);

    // host reads and misses of one set back to back
    send_read(1'b0, 0, x[0]);
    send_write(y[0], 0);
    send_read(1'b1, 1, x[1]);
    send_read(1'b0, 2, x[0]);
    send_read(1'b0, 3, x[2]);
    send_write(y[1], 0);
    send_read(1'b1, 4, x[3]);
    send_read(1'b0, 5, x[2]);
    send_read(1'b0, 6, x[4]);
    send_read(1'b0, 7, x[5]);
    send_read(1'b0, 8, x[5]);
    sharers = '{16'h0005, 16'h0002, 16'h0028, 16'h0010, 16'h0040, 16'h0180, 16'h0200, 16'h0400};
    wait_quiet();
    expect_reg(5, REG_VALID_COUNT, valid_before + 6, "six lines read in one set");

    // writes that hit, back to back, while two more lines of the set are read
    mark = model.bisnp_log.size();
    for (int i = 0; i < 6; i++) begin
      send_write(x[i], 0);
    end
    send_read(1'b0, 9, x[6]);
    send_read(1'b0, 10, x[7]);
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      model.expect_bisnp(mark, x[i], 1'b0, sharers[i], 1'b0, $sformatf("write %0d to one set", i));
    end
    expect_reg(5, REG_VALID_COUNT, valid_before + 2, "after the writes to one set");

    // every entry written gone, the two new ones exact
    mark = model.bisnp_log.size();
    for (int i = 0; i < 8; i++) begin
      send_write(x[i], 0);
    end
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      model.expect_no_bisnp(mark, x[i], "a second write to a line of the set");
    end
    model.expect_bisnp(mark, x[6], 1'b0, sharers[6], 1'b0, "a line read during the writes");
    model.expect_bisnp(mark, x[7], 1'b0, sharers[7], 1'b0, "a line read during the writes");
    reg_read(5, REG_VALID_COUNT, value);
    if (value != valid_before) begin
      fail($sformatf("VALID_COUNT of slice 4 reads %0d after the set was emptied, %0d before", value, valid_before));
    end
  endtask

  task automatic collide_victims();
    line_t v[8];
    line_t z;
    line_t z2;
    line_t victim;
    line_t victim2;
    logic [15:0] sharers[line_t];
    logic [15:0] valid_before;
    int mark;
    int commit_mark;
    int found;
    longint t_release;
    reg_read(7, REG_VALID_COUNT, valid_before);
    for (int i = 0; i < 8; i++) begin
      v[i] = set_line(6, 200, i);
      sharers[v[i]] = 16'(1) << i;
      send_read(1'b0, i, v[i]);
      if (i < 4) begin
        send_read(1'b0, 8 + i, v[i]);
        sharers[v[i]] |= 16'(1) << (8 + i);
      end
    end
    wait_quiet();
    expect_reg(7, REG_VALID_COUNT, valid_before + 8, "eight lines of one set");

    // a ninth read evicts one line
    z = set_line(6, 200, 20);
    mark = model.bisnp_log.size();
    send_read(1'b0, 12, z);
    wait_quiet();
    if (model.bisnp_log.size() != mark + 1) begin
      fail($sformatf("a read into a full set sent %0d BISnp, expected one eviction", model.bisnp_log.size() - mark));
    end
    victim = model.bisnp_log[mark].addr;
    if (!sharers.exists(victim)) begin
      fail($sformatf("the eviction names line %012h, not a line of the set", victim));
    end
    model.expect_bisnp(mark, victim, 1'b0, sharers[victim], 1'b1, "an eviction");
    sharers.delete(victim);
    sharers[z] = 16'h1000;
    expect_reg(7, REG_VALID_COUNT, valid_before + 8, "after an eviction");

    // the victim's next write misses
    mark = model.bisnp_log.size();
    send_write(victim, 0);
    wait_quiet();
    model.expect_no_bisnp(mark, victim, "a write to an evicted line");

    // a write to a line while it is being evicted
    z2 = set_line(6, 200, 21);
    mark = model.bisnp_log.size();
    hold_answers = 1'b1;
    send_read(1'b0, 13, z2);
    found = 0;
    while (model.bisnp_log.size() == mark) begin
      wait_cycles(1);
      found++;
      if (found > 2000) begin
        fail("no eviction for a read into a full set");
      end
    end
    hold_answers = 1'b0;
    victim2 = model.bisnp_log[mark].addr;
    if (!sharers.exists(victim2) || model.bisnp_log[mark].hosts != sharers[victim2]) begin
      fail($sformatf("the second eviction names line %012h with hosts %04h", victim2, model.bisnp_log[mark].hosts));
    end
    timed_misses_beside_eviction(6, 201, "an eviction");
    commit_mark = model.commit_log.size();
    send_write(victim2, 0);
    wait_cycles(100);
    timed_misses_beside_eviction(6, 205, "an eviction and a write to its victim");
    wait_cycles(200);
    if (model.commit_cycle(commit_mark, victim2) >= 0) begin
      fail("a write to a line being evicted committed before the eviction's BIRsp");
    end
    t_release = cycle;
    release_answers(victim2, 1'b0);
    wait_quiet();
    if (model.count_bisnp(mark, victim2) != 1) begin
      fail("a write to a line being evicted sent its own BISnp");
    end
    if (model.commit_cycle(commit_mark, victim2) <= t_release) begin
      fail("a write to a line being evicted committed before the eviction's BIRsp");
    end
  endtask

  // write misses to other sets of a slice whose eviction waits for BIRsp keep the uncontended latency
  task automatic timed_misses_beside_eviction(int slice, int first_set, string what);
    longint latency;
    for (int k = 0; k < 2; k++) begin
      timed_miss_beside_waiting(make_line(slice, first_set + k, 35'(random64())), latency);
      if (latency != MISS_LATENCY) begin
        fail($sformatf("a write miss in slice %0d beside %s left on cmt_ %0d cycles after wreq_, expected %0d", slice, what, latency, MISS_LATENCY));
      end
      wait_cycles(5);
    end
  endtask

  // a write miss sent while other work of its slice only waits, with nothing else in flight
  task automatic timed_miss_beside_waiting(line_t a, output longint latency);
    int mark;
    int waited;
    mark = model.commit_log.size();
    send_write(a, 0);
    waited = 0;
    while (model.commit_cycle(mark, a) < 0) begin
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        fail($sformatf("a write miss of line %012h beside waiting work did not commit", a));
      end
    end
    latency = model.commit_log[model.commit_log.size() - 1].latency;
  endtask

  // in every slice each way of one set is held by a write waiting for BIRsp, and a ninth read waits
  // for a hold to be released without passing l0 meanwhile, so write misses of the slice keep
  // their uncontended latency
  localparam int FULL_SET = 99;
  localparam int BESIDE_MISSES = 8;

  task automatic collide_full_set();
    line_t f[SLICES][8];
    line_t z[SLICES];
    logic [15:0] tag[SLICES];
    int mark;
    int commit_mark;
    int completion_mark;
    longint t_read;
    longint t_commit;
    longint latency;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        f[s][i] = set_line(s, FULL_SET, i);
        send_read(1'b0, i + 2, f[s][i]);
      end
    end
    wait_quiet();

    // every way held by a write waiting for BIRsp
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    commit_mark = model.commit_log.size();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        send_write(f[s][i], 0);
      end
    end
    wait_bisnp_count(mark + 8 * SLICES, "writes to a full set in every slice");
    hold_answers = 1'b0;

    // a ninth read waits for a hold to be released
    completion_mark = model.completion_log.size();
    for (int s = 0; s < SLICES; s++) begin
      z[s] = set_line(s, FULL_SET, 30);
      tag[s] = next_read_tag[15];
      send_read(1'b0, 15, z[s]);
    end
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      if (model.read_tracked_cycle(completion_mark, 15, tag[s]) >= 0) begin
        fail($sformatf("a read into a set of slice %0d with every way held was tracked", s));
      end
    end
    if (model.bisnp_log.size() != mark + 8 * SLICES) begin
      fail("a read into a set with every way held sent a BISnp");
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < BESIDE_MISSES; k++) begin
        timed_miss_beside_waiting(make_line(s, FULL_SET + 1 + k, 35'(random64())), latency);
        if (latency != MISS_LATENCY) begin
          fail($sformatf("a write miss in slice %0d beside a read that waits for a held set left on cmt_ %0d cycles after wreq_, expected %0d",
                         s, latency, MISS_LATENCY));
        end
        wait_cycles(5);
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      release_answers(f[s][3], 1'b0);
    end
    for (int s = 0; s < SLICES; s++) begin
      t_read = -1;
      for (int waited = 0; t_read < 0; waited++) begin
        wait_cycles(1);
        t_read = model.read_tracked_cycle(completion_mark, 15, tag[s]);
        if (waited > 2000) begin
          fail($sformatf("a read into a full set of slice %0d was not tracked after a hold was released", s));
        end
      end
      t_commit = model.commit_cycle(commit_mark, f[s][3]);
      if (t_commit < 0 || t_read < t_commit) begin
        fail($sformatf("a read into a full set of slice %0d was tracked in cycle %0d, before the write that freed a way committed (%0d)", s, t_read, t_commit));
      end
    end
    if (model.bisnp_log.size() != mark + 8 * SLICES) begin
      fail("a read into a full set evicted a line instead of taking the freed way");
    end
    release_answers('0, 1'b1);
    wait_quiet();
    mark = model.bisnp_log.size();
    for (int s = 0; s < SLICES; s++) begin
      send_write(z[s], 0);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      model.expect_bisnp(mark, z[s], 1'b0, 16'h8000, 1'b0, $sformatf("a write to the line that took a freed way in slice %0d", s));
    end
  endtask

  task automatic collide_owners();
    line_t x;
    int mark;

    // shared read against an E owner that keeps a copy
    x = random_line();
    send_read(1'b1, 1, x);
    wait_quiet();
    keep_percent = 100;
    mark = model.bisnp_log.size();
    send_read(1'b0, 2, x);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b1, 16'h0002, 1'b1, "shared read of a line owned E");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h0006, 1'b0, "write after RspS");

    // the owner gives the line up
    x = random_line();
    send_read(1'b1, 4, x);
    wait_quiet();
    keep_percent = 0;
    mark = model.bisnp_log.size();
    send_read(1'b0, 5, x);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b1, 16'h0010, 1'b1, "shared read of a line owned E");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h0020, 1'b0, "write after RspI");

    // own read against two sharers
    x = random_line();
    send_read(1'b0, 6, x);
    send_read(1'b0, 7, x);
    wait_quiet();
    mark = model.bisnp_log.size();
    send_read(1'b1, 8, x);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h00c0, 1'b1, "own read of a shared line");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h0100, 1'b0, "write after an own read");

    // the owner reads again, then another host shares
    x = random_line();
    send_read(1'b1, 9, x);
    wait_quiet();
    model.silent_drop(9, x);
    mark = model.bisnp_log.size();
    send_read(1'b1, 9, x);
    wait_quiet();
    send_read(1'b0, 9, x);
    wait_quiet();
    model.expect_no_bisnp(mark, x, "reads by the owner of an E line");
    keep_percent = 100;
    send_read(1'b0, 10, x);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b1, 16'h0200, 1'b1, "shared read of a line the owner read shared");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h0600, 1'b0, "write after RspS");

    // a lone sharer upgrades without a snoop
    x = random_line();
    send_read(1'b0, 11, x);
    wait_quiet();
    mark = model.bisnp_log.size();
    send_read(1'b1, 11, x);
    wait_quiet();
    model.expect_no_bisnp(mark, x, "own read by the only sharer");
    keep_percent = 0;
    send_read(1'b0, 12, x);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b1, 16'h0800, 1'b1, "shared read of an upgraded line");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'h1000, 1'b0, "write after RspI");
    keep_percent = 50;
  endtask

  // cases of the protocol models' counterexamples

  task automatic model_completion_before_bisnp();
    line_t x;
    receiver_delay_min[2] = 10;
    receiver_delay_max[2] = 40;
    receiver_delay_min[3] = 10;
    receiver_delay_max[3] = 40;
    for (int i = 0; i < 8; i++) begin
      x = random_line();
      if (i % 2 == 1) begin
        send_read(1'b0, 10, x);
        wait_quiet();
      end
      send_read(1'b0, i, x);
      send_write(x, 0);
      wait_quiet();
    end
    set_backpressure(0, 0);
  endtask

  task automatic model_victim_after_first_pass();
    line_t lines[8];
    line_t b;
    int mark;
    int evictions;
    int write_snoops;
    for (int i = 0; i < 8; i++) begin
      lines[i] = set_line(7, 61, i);
      send_read(1'b0, i, lines[i]);
    end
    wait_quiet();

    // seven ways held by writes, the eighth by a read of A
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    for (int i = 1; i < 8; i++) begin
      send_write(lines[i], 0);
    end
    for (int waited = 0; model.bisnp_log.size() < mark + 7; waited++) begin
      wait_cycles(1);
      if (waited > 2000) begin
        fail("writes to seven ways of a set did not all snoop");
      end
    end
    hold_answers = 1'b0;
    mark = model.bisnp_log.size();
    b = set_line(7, 61, 20);
    send_read(1'b0, 8, lines[0]);
    send_write(lines[0], 0);
    send_read(1'b0, 9, b);
    wait_cycles(400);
    for (int i = 1; i < 8; i++) begin
      release_answers(lines[i], 1'b0);
    end
    wait_quiet();

    // either the read of B evicted A and the write missed, or the write hit A first
    evictions = 0;
    write_snoops = 0;
    for (int i = mark; i < model.bisnp_log.size(); i++) begin
      if (model.bisnp_log[i].addr == lines[0]) begin
        if (int'(model.bisnp_log[i].bitag[5:0]) >= FIRST_READ_TRACKER) begin
          evictions++;
        end else begin
          write_snoops++;
        end
      end
    end
    if (evictions + write_snoops != 1) begin
      fail($sformatf("line A saw %0d evictions and %0d write snoops, expected exactly one of them", evictions, write_snoops));
    end
    mark = model.bisnp_log.size();
    send_write(b, 0);
    wait_quiet();
    model.expect_bisnp(mark, b, 1'b0, 16'h0200, 1'b0, "a write to the line that evicted A");
  endtask

  task automatic model_read_overtakes_write_at_l0();
    line_t x;
    for (int i = 0; i < 6; i++) begin
      x = random_line();
      if (i % 2 == 1) begin
        send_read(1'b0, 12, x);
        wait_quiet();
      end
      send_write(x, i / 2);
      send_read(i == 4 ? 1'b1 : 1'b0, 13, x);
      wait_quiet(4000);
    end
  endtask

  task automatic model_same_set_back_to_back();
    line_t lines[$];
    line_t a;
    line_t b;
    int pick;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(set_line(0, 170, i));
      send_read(1'b0, i, lines[i]);
    end
    wait_quiet();
    for (int offset = 0; offset < 4; offset++) begin
      pick = -1;
      foreach (lines[i]) begin
        if (pick < 0 && model.cached_hosts(lines[i]) != 0) begin
          pick = i;
        end
      end
      a = lines[pick];
      b = set_line(0, 170, 30 + offset);
      lines.push_back(b);
      send_read_and_write(1'b0, 14, b, a, offset);
      wait_quiet();
    end

    // every line a host still holds must snoop it
    foreach (lines[i]) begin
      send_write(lines[i], 0);
    end
    wait_quiet();
  endtask

  task automatic model_line_order_after_wake();
    line_t x;
    logic [15:0] tag;
    int mark;
    int commit_mark;
    int completion_mark;
    int seen;
    longint t_second;
    longint t_read;
    x = random_line();
    send_read(1'b0, 3, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    commit_mark = model.commit_log.size();
    completion_mark = model.completion_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    hold_answers = 1'b0;
    send_write(x, 0);
    wait_cycles(30);
    tag = next_read_tag[4];
    send_read(1'b0, 4, x);
    wait_cycles(50);
    release_answers(x, 1'b0);
    wait_quiet();
    seen = 0;
    t_second = -1;
    for (int i = commit_mark; i < model.commit_log.size(); i++) begin
      if (model.commit_log[i].addr == x) begin
        seen++;
        if (seen == 2) begin
          t_second = model.commit_log[i].t;
        end
      end
    end
    t_read = model.read_tracked_cycle(completion_mark, 4, tag);
    if (t_second < 0 || t_read <= t_second) begin
      fail($sformatf("a read that arrived after the second of two waiting writes was tracked in cycle %0d, the second write committed in %0d", t_read, t_second));
    end
  endtask

  // beat 1 held back: the commit waits for it
  task automatic collide_late_beat1();
    line_t x;
    int mark;
    for (int i = 0; i < 4; i++) begin
      x = random_line();
      if (i % 2 == 1) begin
        send_read(1'b0, 2, x);
        wait_quiet();
      end
      mark = model.commit_log.size();
      send_write(x, 12 + 8 * i);
      wait_quiet();
      if (model.last_latency <= longint'(13 + 8 * i)) begin
        fail($sformatf("a write whose beat 1 came %0d cycles after beat 0 committed %0d cycles after beat 0", 13 + 8 * i, model.last_latency));
      end
    end
  endtask

  // a line of the slice in a set that no other line of the group uses
  bit [255:0] used_sets[SLICES];

  function automatic line_t fresh_line(int slice);
    int set;
    set = random_range(0, 255);
    while (used_sets[slice][set]) begin
      set = (set + 1) % 256;
    end
    used_sets[slice][set] = 1'b1;
    return make_line(slice, set, 35'(random64()));
  endfunction

  task automatic wait_bisnp_count(int count, string what, int limit = 4000);
    int waited;
    waited = 0;
    while (model.bisnp_log.size() < count) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d BISnp within %0d cycles, expected %0d", what, model.bisnp_log.size(), limit, count));
      end
    end
  endtask

  // the second of two misses to one set passes l0 in the cycle after the first has decided at l3,
  // two cycles later than it would on its own
  localparam int SET_LOCK_LATENCY = MISS_LATENCY + 2;

  function automatic longint commit_latency(int mark, line_t a);
    for (int i = mark; i < model.commit_log.size(); i++) begin
      if (model.commit_log[i].addr == a) begin
        return model.commit_log[i].latency;
      end
    end
    return -1;
  endfunction

  task automatic collide_set_lock();
    line_t first;
    line_t second;
    longint latency[2];
    int mark;
    for (int s = 0; s < SLICES; s++) begin
      used_sets[s] = '0;
      first = fresh_line(s);
      second = make_line(s, int'(set_of(first)), 35'(random64()));
      wait_quiet();
      mark = model.commit_log.size();
      send_write(first, 0);
      send_write(second, 0);
      wait_quiet();
      latency[0] = commit_latency(mark, first);
      latency[1] = commit_latency(mark, second);
      if (latency[0] != MISS_LATENCY || latency[1] != SET_LOCK_LATENCY) begin
        fail($sformatf("two misses to one set of slice %0d, back to back, left on cmt_ %0d and %0d cycles after wreq_, expected %0d and %0d",
                       s, latency[0], latency[1], MISS_LATENCY, SET_LOCK_LATENCY));
      end
    end
  endtask

  // every write tracker that a slice allows waits for BIRsp at once, even slices at a limit of 23, and the
  // answers come back youngest first while writes with a predecessor wait for the trackers that free up
  localparam int FILL_LIMIT = 23;

  task automatic collide_tracker_fill();
    line_t lines[SLICES][$];
    int limit[SLICES];
    int total;
    int mark;
    logic [15:0] status;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      limit[s] = (s % 2 == 0) ? FILL_LIMIT : TRACKERS;
      total += limit[s];
      if (limit[s] != TRACKERS) begin
        reg_write(s + 1, REG_TRACKER_LIMIT, 16'(limit[s]));
      end
      used_sets[s] = '0;
      for (int i = 0; i < limit[s]; i++) begin
        lines[s].push_back(fresh_line(s));
        send_read(1'b0, (i + s) % HOSTS, lines[s][i]);
      end
    end
    wait_quiet();

    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    for (int i = 0; i < TRACKERS; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (i < limit[s]) begin
          send_write(lines[s][i], 0);
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      send_write(lines[s][0], 0);
      send_write(lines[s][1], 0);
    end
    wait_bisnp_count(mark + total, "writes that fill every tracker");
    hold_answers = 1'b0;
    wait_cycles(100);
    if (model.bisnp_log.size() != mark + total) begin
      fail($sformatf("%0d BISnp with every write tracker in use, expected %0d", model.bisnp_log.size() - mark, total));
    end
    for (int s = 0; s < SLICES; s++) begin
      reg_read(s + 1, REG_SLICE_STATUS, status);
      if (int'(status[15:8]) != limit[s]) begin
        fail($sformatf("SLICE_STATUS of slice %0d reads %04h with a limit of %0d write trackers all in use", s, status, limit[s]));
      end
    end

    for (int i = TRACKERS - 1; i >= 0; i--) begin
      for (int s = 0; s < SLICES; s++) begin
        if (i < limit[s]) begin
          release_answers(lines[s][i], 1'b0);
        end
      end
      wait_cycles(30);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < limit[s]; i++) begin
        model.expect_bisnp(mark, lines[s][i], 1'b0, 16'(1) << ((i + s) % HOSTS), 1'b0, $sformatf("write %0d of a full tracker table in slice %0d", i, s));
      end
      if (limit[s] != TRACKERS) begin
        reg_write(s + 1, REG_TRACKER_LIMIT, 16'(TRACKERS));
      end
    end
  endtask

  // every read tracker of every slice sends BISnpData to an owner at once, and every second owner keeps
  // a shared copy
  task automatic collide_read_fill();
    line_t lines[SLICES][8];
    int owner[SLICES][8];
    int reader[SLICES][8];
    int mark;
    for (int s = 0; s < SLICES; s++) begin
      used_sets[s] = '0;
      for (int k = 0; k < 8; k++) begin
        lines[s][k] = fresh_line(s);
        owner[s][k] = (s + 4 * k) % HOSTS;
        reader[s][k] = (owner[s][k] + 1 + k) % HOSTS;
        send_read(1'b1, owner[s][k], lines[s][k]);
      end
    end
    wait_quiet();

    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        send_read(1'b0, reader[s][k], lines[s][k]);
      end
    end
    wait_bisnp_count(mark + 8 * SLICES, "shared reads of lines owned E");
    hold_answers = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) begin
        model.expect_bisnp(mark, lines[s][k], 1'b1, 16'(1) << owner[s][k], 1'b1, $sformatf("shared read %0d of a line owned E in slice %0d", k, s));
        keep_choice[lines[s][k]] = 1'(k % 2);
      end
    end
    release_answers('0, 1'b1);
    wait_quiet();
    keep_choice.delete();

    mark = model.bisnp_log.size();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) begin
        send_write(lines[s][k], 0);
      end
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) begin
        model.expect_bisnp(mark, lines[s][k], 1'b0, (16'(1) << reader[s][k]) | ((k % 2 == 1) ? 16'(1) << owner[s][k] : 16'h0), 1'b0,
                           $sformatf("a write after BISnpData answered Rsp%s in slice %0d", (k % 2 == 1) ? "S" : "I", s));
      end
    end
  endtask

  task automatic test_collisions();
    start_unit();
    collide_late_beat1();
    collide_same_line();
    collide_same_set();
    collide_victims();
    collide_full_set();
    collide_owners();
    model_completion_before_bisnp();
    model_victim_after_first_pass();
    model_read_overtakes_write_at_l0();
    model_same_set_back_to_back();
    model_line_order_after_wake();
    collide_set_lock();
    collide_tracker_fill();
    collide_read_fill();
    expect_reg(0, REG_STALE_RESPONSES, 16'h0, "STALE_RESPONSES after the collisions");
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s + 1, REG_PROTOCOL_ERRORS, 16'h0, "PROTOCOL_ERRORS after the collisions");
    end
  endtask

  // errors

  function automatic logic [15:0] inject_value(int first, int second, bit both);
    return {2'b00, both, 6'(second), 6'(first), 1'b1};
  endfunction

  task automatic errors_single_bit();
    line_t x;
    line_t y;
    logic [15:0] hosts;
    logic [15:0] value;
    longint latency;
    int index;
    int mark;
    x = set_line(3, 77, 1);
    y = set_line(3, 77, 2);
    send_read(1'b0, 1, x);
    wait_quiet();
    hosts = 16'h0002;
    timed_write(y, latency);
    if (latency != MISS_LATENCY) begin
      fail($sformatf("a miss in a set with a clean entry took %0d cycles", latency));
    end
    for (int k = 1; k <= 4; k++) begin
      index = random_range(0, 59);
      reg_write(4, REG_ERR_INJECT, inject_value(index, 0, 1'b0));
      send_read(1'b0, 1 + k, x);
      wait_quiet();
      hosts[1 + k] = 1'b1;
      reg_read(4, REG_ERR_INJECT, value);
      if (value[0]) begin
        fail("ERR_INJECT still armed after the entry was written");
      end
      timed_write(y, latency);
      if (latency != MISS_LATENCY + 1) begin
        fail($sformatf("a miss that met a single-bit error (bit %0d) left after %0d cycles, expected %0d", index, latency, MISS_LATENCY + 1));
      end
      expected_corrected[3]++;
      expect_reg(4, REG_ECC_CORRECTED, 16'(k), "ECC_CORRECTED");
      timed_write(y, latency);
      if (latency != MISS_LATENCY) begin
        fail($sformatf("a miss after the corrected word was written back took %0d cycles", latency));
      end
    end
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, hosts, 1'b0, "a write to the corrected entry");
    expect_reg(4, REG_ECC_UNCORRECTABLE, 16'h0, "ECC_UNCORRECTABLE after single-bit errors");
  endtask

  // two tag bits, so the damaged word names another line of the set
  localparam int DOUBLE_FIRST = 3;
  localparam int DOUBLE_SECOND = 20;

  task automatic errors_double_bit();
    line_t x;
    line_t y;
    line_t z;
    logic [15:0] valid_before;
    int mark;
    x = set_line(3, 150, 1);
    y = set_line(3, 150, 2);
    z = set_line(3, 150, 3);
    reg_read(4, REG_VALID_COUNT, valid_before);
    send_read(1'b0, 2, x);
    send_read(1'b0, 6, z);
    wait_quiet();
    reg_write(4, REG_ERR_INJECT, inject_value(DOUBLE_FIRST, DOUBLE_SECOND, 1'b1));
    send_read(1'b0, 3, x);
    wait_quiet();
    model.widen_set(x);

    // the write that meets the word snoops every host, and so does every later write to the set
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'hffff, 1'b0, "a write that meets a double-bit error");
    expected_uncorrectable[3]++;
    expect_reg(4, REG_ECC_UNCORRECTABLE, 16'h1, "ECC_UNCORRECTABLE");
    expect_reg(4, REG_ECC_CORRECTED, 16'h4, "ECC_CORRECTED after a double-bit error");
    mark = model.bisnp_log.size();
    send_write(x, 0);
    send_write(y, 0);
    wait_quiet();
    model.expect_bisnp(mark, x, 1'b0, 16'hffff, 1'b0, "a second write to the line of a U way");
    model.expect_bisnp(mark, y, 1'b0, 16'hffff, 1'b0, "a write to another line of a set with a U way");

    // reads in the set snoop every other host
    mark = model.bisnp_log.size();
    send_read(1'b0, 4, y);
    wait_quiet();
    model.expect_bisnp(mark, y, 1'b1, 16'hffef, 1'b1, "a shared read in a set with a U way");
    mark = model.bisnp_log.size();
    send_read(1'b1, 5, y);
    wait_quiet();
    model.expect_bisnp(mark, y, 1'b0, 16'hffdf, 1'b1, "an own read in a set with a U way");

    // the clean way of line z is still used as usual
    mark = model.bisnp_log.size();
    send_read(1'b0, 7, z);
    wait_quiet();
    model.expect_bisnp(mark, z, 1'b1, 16'hff7f, 1'b1, "a shared read of a line with its own way in a set with a U way");
    mark = model.bisnp_log.size();
    send_write(z, 0);
    wait_quiet();
    model.expect_bisnp(mark, z, 1'b0, 16'hffff, 1'b0, "a write to a line with its own way in a set with a U way");
    expect_reg(4, REG_ECC_UNCORRECTABLE, 16'h1, "ECC_UNCORRECTABLE after later lookups of the clean U word");
    expect_reg(4, REG_VALID_COUNT, valid_before + 1, "VALID_COUNT with a U way after its lines were written");
  endtask

  // double-bit errors that flip a state bit. slices 0 to 3 damage the word that invalidates an entry,
  // and slices 4 to 7 the word that allocates one (S, or E for an own read)
  localparam int STATE_FLIP_FIRST[SLICES] = '{51, 52, 51, 59, 51, 52, 59, 53};
  localparam int STATE_FLIP_SECOND[SLICES] = '{10, 10, 52, 51, 10, 10, 51, 52};
  localparam bit STATE_FLIP_OWN[SLICES] = '{0, 0, 0, 0, 0, 1, 0, 1};
  localparam int INVALID_SLICES = 4;

  function automatic string state_flips(int s);
    return $sformatf("slice %0d, bits %0d and %0d flipped", s, STATE_FLIP_FIRST[s], STATE_FLIP_SECOND[s]);
  endfunction

  task automatic errors_u_way_count();
    line_t x[SLICES];
    line_t y[SLICES];
    logic [15:0] value;
    string pairs;
    int mark;
    for (int s = 0; s < SLICES; s++) begin
      x[s] = set_line(s, 60, 1);
      y[s] = set_line(s, 60, 2);
    end

    // an invalidated word that reads S, E or U
    for (int s = 0; s < INVALID_SLICES; s++) begin
      send_read(1'b0, s, x[s]);
    end
    wait_quiet();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      expect_reg(s + 1, REG_VALID_COUNT, 16'h1, $sformatf("VALID_COUNT of slice %0d with one S entry", s));
      reg_write(s + 1, REG_ERR_INJECT, inject_value(STATE_FLIP_FIRST[s], STATE_FLIP_SECOND[s], 1'b1));
    end
    mark = model.bisnp_log.size();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      send_write(x[s], 0);
    end
    wait_quiet();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      model.expect_bisnp(mark, x[s], 1'b0, 16'(1) << s, 1'b0, $sformatf("a write that invalidates an S entry, %s", state_flips(s)));
      reg_read(s + 1, REG_ERR_INJECT, value);
      if (value[0]) begin
        fail($sformatf("ERR_INJECT still armed after the invalidation, %s", state_flips(s)));
      end
      expect_reg(s + 1, REG_VALID_COUNT, 16'h0, $sformatf("VALID_COUNT after the invalidation, %s", state_flips(s)));
      model.widen_set(y[s]);
      expected_uncorrectable[s]++;
    end

    // the read that meets it makes a U way, which counts and keeps the slice busy
    mark = model.bisnp_log.size();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      send_read(1'b0, s + 8, y[s]);
    end
    wait_quiet();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      model.expect_bisnp(mark, y[s], 1'b1, ~(16'(1) << (s + 8)), 1'b1, $sformatf("a shared read that meets an invalid word, %s", state_flips(s)));
      expect_reg(s + 1, REG_VALID_COUNT, 16'h1, $sformatf("VALID_COUNT with a U way made of an invalid word, %s", state_flips(s)));
      expect_reg(s + 1, REG_ECC_UNCORRECTABLE, saturated(expected_uncorrectable[s]), $sformatf("ECC_UNCORRECTABLE, %s", state_flips(s)));
      reg_read(s + 1, REG_SLICE_STATUS, value);
      if (value[1]) begin
        fail($sformatf("SLICE_STATUS reads %04h, idle with a U way made of an invalid word, %s", value, state_flips(s)));
      end
    end
    expect_reg(0, REG_UNIT_STATUS, {8'hff << INVALID_SLICES, 8'hff}, "UNIT_STATUS with U ways made of invalid words in slices 0 to 3");

    // a memory BIST start is refused and the U ways stay
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    wait_bist_done(value);
    if (value[2:1] != 2'b10) begin
      pairs = "";
      for (int s = 0; s < INVALID_SLICES; s++) begin
        pairs = {pairs, "; ", state_flips(s)};
      end
      fail($sformatf("BIST_CONTROL reads %04h after a start with U ways made of invalid words, expected refused%s", value, pairs));
    end
    mark = model.bisnp_log.size();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      send_write(y[s], 0);
    end
    wait_quiet();
    for (int s = 0; s < INVALID_SLICES; s++) begin
      model.expect_bisnp(mark, y[s], 1'b0, 16'hffff, 1'b0, $sformatf("a write to the set of a U way after a refused BIST start, %s", state_flips(s)));
    end

    // an allocated word that reads I
    for (int s = INVALID_SLICES; s < SLICES; s++) begin
      reg_write(s + 1, REG_ERR_INJECT, inject_value(STATE_FLIP_FIRST[s], STATE_FLIP_SECOND[s], 1'b1));
      send_read(STATE_FLIP_OWN[s], s, x[s]);
    end
    wait_quiet();
    for (int s = INVALID_SLICES; s < SLICES; s++) begin
      expect_reg(s + 1, REG_VALID_COUNT, 16'h1, $sformatf("VALID_COUNT after an allocation, %s", state_flips(s)));
      model.widen_set(x[s]);
      expected_uncorrectable[s]++;
    end

    // the write that meets it makes a U way, which counts once
    mark = model.bisnp_log.size();
    for (int s = INVALID_SLICES; s < SLICES; s++) begin
      send_write(x[s], 0);
    end
    wait_quiet();
    for (int s = INVALID_SLICES; s < SLICES; s++) begin
      model.expect_bisnp(mark, x[s], 1'b0, 16'hffff, 1'b0, $sformatf("a write that meets an %s entry, %s", STATE_FLIP_OWN[s] ? "E" : "S", state_flips(s)));
      expect_reg(s + 1, REG_VALID_COUNT, 16'h1, $sformatf("VALID_COUNT after an %s entry became U, %s", STATE_FLIP_OWN[s] ? "E" : "S", state_flips(s)));
      expect_reg(s + 1, REG_ECC_UNCORRECTABLE, saturated(expected_uncorrectable[s]), $sformatf("ECC_UNCORRECTABLE, %s", state_flips(s)));
    end
    expect_reg(0, REG_UNIT_STATUS, 16'h00ff, "UNIT_STATUS with a U way in every slice");

    // a core reset clears them
    core_reset(64);
    wait_ready();
    learn_epoch();
    expect_reg(0, REG_UNIT_STATUS, 16'hffff, "UNIT_STATUS after a core reset that cleared the U ways");
  endtask

  task automatic errors_protocol();
    logic [15:0] status;
    line_t x;
    int mark;
    int commit_mark;
    int count;
    logic [15:0] valid_before;
    count = 0;
    reg_read(6, REG_VALID_COUNT, valid_before);

    // a tracker that waits for nothing
    raw_queue.push_back('{bitag: {2'(model.epoch), 3'd5, 6'd7}, host: 3, opcode: 1'b0, lane: -1});
    raw_queue.push_back('{bitag: {2'(model.epoch), 3'd5, 6'd38}, host: 4, opcode: 1'b1, lane: 6});
    count += 2;
    expected_protocol[5] += 2;
    wait_cycles(20);
    expect_reg(6, REG_PROTOCOL_ERRORS, 16'(count), "PROTOCOL_ERRORS after responses to idle trackers");

    // a host that the tracker does not wait for
    x = make_line(5, 12, 35'(random64()));
    send_read(1'b0, 1, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    hold_answers = 1'b0;
    reg_read(6, REG_SLICE_STATUS, status);
    if (status[15:8] != 8'd1 || status[1] || !status[0]) begin
      fail($sformatf("SLICE_STATUS of slice 5 reads %04h while one write waits for BIRsp", status));
    end
    reg_read(0, REG_UNIT_STATUS, status);
    if (status != 16'hd7ff) begin
      fail($sformatf("UNIT_STATUS reads %04h with a write of slice 5 waiting and a U way in slice 3", status));
    end
    raw_queue.push_back('{bitag: model.bisnp_log[mark].bitag, host: 9, opcode: 1'b0, lane: -1});
    raw_queue.push_back('{bitag: model.bisnp_log[mark].bitag ^ 11'h001, host: 1, opcode: 1'b0, lane: -1});
    count += 2;
    expected_protocol[5] += 2;
    commit_mark = model.commit_log.size();
    wait_cycles(200);
    if (model.commit_cycle(commit_mark, x) >= 0) begin
      fail("a BIRsp from a host not pending released a write");
    end
    expect_reg(6, REG_PROTOCOL_ERRORS, 16'(count), "PROTOCOL_ERRORS after responses from hosts not pending");
    release_answers(x, 1'b0);
    wait_quiet();

    // one host answering on two lanes in one cycle
    x = make_line(5, 13, 35'(random64()));
    send_read(1'b0, 2, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    hold_answers = 1'b0;
    mark_answers(x, 1'b1, 1'b0);
    release_answers(x, 1'b0);
    count++;
    expected_protocol[5]++;
    wait_quiet();
    expect_reg(6, REG_PROTOCOL_ERRORS, 16'(count), "PROTOCOL_ERRORS after a duplicate BIRsp");

    // RspS to a BISnpInv is counted and taken as RspI
    x = make_line(5, 14, 35'(random64()));
    send_read(1'b0, 4, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    hold_answers = 1'b0;
    mark_answers(x, 1'b0, 1'b1);
    release_answers(x, 1'b0);
    count++;
    expected_protocol[5]++;
    wait_quiet();
    expect_reg(6, REG_PROTOCOL_ERRORS, 16'(count), "PROTOCOL_ERRORS after RspS to BISnpInv");
    expect_reg(6, REG_VALID_COUNT, valid_before, "VALID_COUNT after the protocol errors");
    expect_reg(6, REG_ECC_CORRECTED, 16'h0, "ECC_CORRECTED of a slice without ECC errors");
    expect_reg(0, REG_STALE_RESPONSES, 16'h0, "STALE_RESPONSES after protocol errors");
    for (int s = 0; s < SLICES; s++) begin
      if (s != 5) begin
        expect_reg(s + 1, REG_PROTOCOL_ERRORS, 16'h0, "PROTOCOL_ERRORS of another slice");
      end
    end
    short_traffic(10, 4);
  endtask

  // eight responses to trackers that wait for nothing, one on each lane in one cycle, for every slice
  task automatic errors_protocol_lanes();
    for (int s = 0; s < SLICES; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        raw_queue.push_back('{bitag: {2'(model.epoch), 3'(s), 6'(8 * lane + s)}, host: (s + 3 * lane) % HOSTS, opcode: 1'(lane), lane: lane});
      end
      expected_protocol[s] += LANES;
    end
    wait_cycles(60);
    short_traffic(10, 4);
  endtask

  task automatic errors_ring();
    logic [15:0] value;
    logic [15:0] count;
    expect_ring_error(1'b0, 0, 8'h05, "read of an unmapped top register");
    expect_ring_error(1'b0, 3, 8'h08, "read of an unmapped slice register");
    expect_ring_error(1'b0, 9, REG_SLICE_STATUS, "read with hop count 9");
    expect_ring_error(1'b1, 15, REG_TRACKER_LIMIT, "write with hop count 15");
    reg_read(3, REG_VALID_COUNT, count);
    expect_ring_error(1'b1, 3, REG_VALID_COUNT, "write to VALID_COUNT");
    expect_reg(3, REG_VALID_COUNT, count, "VALID_COUNT after a refused write");
    expect_ring_error(1'b1, 0, REG_EPOCH, "write to EPOCH");
    learn_epoch();
    expect_ring_error(1'b1, 8, REG_BIST_RESULT, "write to BIST_RESULT");
    expect_ring_error(1'b1, 0, REG_UNIT_STATUS, "write to UNIT_STATUS");

    // tracker limit range
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT reset value");
    reg_write(2, REG_TRACKER_LIMIT, 16'd5);
    expect_reg(2, REG_TRACKER_LIMIT, 16'd5, "TRACKER_LIMIT written 5");
    reg_write(2, REG_TRACKER_LIMIT, 16'd0);
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT written 0");
    reg_write(2, REG_TRACKER_LIMIT, 16'(TRACKERS + 1));
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT written one above TRACKERS");
    reg_write(2, REG_TRACKER_LIMIT, 16'd63);
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT written 63");
    reg_write(2, REG_TRACKER_LIMIT, 16'(TRACKERS));
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT written TRACKERS");

    // one write tracker: writes to the slice go one at a time, and still in order
    reg_write(2, REG_TRACKER_LIMIT, 16'd1);
    set_delays(60, 60);
    begin
      line_t x;
      x = make_line(1, 5, 35'(random64()));
      send_read(1'b0, 7, x);
      wait_quiet();
      send_write(x, 0);
      for (int i = 0; i < 6; i++) begin
        send_write(make_line(1, 6 + i, 35'(random64())), i % 2);
        send_write(make_line((i + 4) % SLICES, 6 + i, 35'(random64())), 0);
      end
      send_write(x, 0);
      wait_quiet();
    end
    set_delays(5, 40);
    reg_write(2, REG_TRACKER_LIMIT, 16'(TRACKERS));
    expect_reg(2, REG_TRACKER_LIMIT, 16'(TRACKERS), "TRACKER_LIMIT restored");
  endtask

  task automatic errors_stale();
    line_t x;
    bitag_t old_tag;
    bitag_t new_tag;
    int mark;
    x = make_line(6, 31, 35'(random64()));
    send_read(1'b0, 5, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    old_tag = model.bisnp_log[mark].bitag;
    hold_answers = 1'b0;

    // the host drops the line, its answer is still on the way when the unit resets
    core_reset(64);
    wait_ready();
    learn_epoch();
    send_read(1'b0, 5, x);
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    send_write(x, 0);
    wait_bisnp(mark, x);
    new_tag = model.bisnp_log[mark].bitag;
    hold_answers = 1'b0;
    raw_queue.push_back('{bitag: old_tag, host: 5, opcode: 1'b0, lane: -1});
    raw_queue.push_back('{bitag: {old_tag[10:9], new_tag[8:0]}, host: 5, opcode: 1'b0, lane: -1});
    expected_stale += 2;
    wait_cycles(200);
    expect_reg(0, REG_STALE_RESPONSES, 16'h2, "STALE_RESPONSES");
    expect_reg(7, REG_PROTOCOL_ERRORS, 16'h0, "PROTOCOL_ERRORS after stale responses");

    // one stale response on every lane in one cycle
    for (int lane = 0; lane < LANES; lane++) begin
      raw_queue.push_back('{bitag: {old_tag[10:9], 3'(lane), 6'(5 * lane)}, host: lane, opcode: 1'(lane), lane: lane});
    end
    expected_stale += LANES;
    wait_cycles(40);
    expect_reg(0, REG_STALE_RESPONSES, 16'(expected_stale), "STALE_RESPONSES after one on every lane");
    release_answers(x, 1'b0);
    wait_quiet();
  endtask

  // single-bit errors walk through the code word in steps of five from the slice number, so the slices
  // together flip every one of the 60 coded bits, and each slice ends with a flip in the uncoded bits
  localparam int SWEEP_ROUNDS = 13;

  task automatic errors_ecc_sweep();
    line_t x[SLICES];
    line_t y[SLICES];
    line_t w[SLICES];
    int position[SLICES];
    int reader[SLICES];
    int other[SLICES];
    int third[SLICES];
    bit ahead;
    int mark;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      ahead = (round % 2 == 0);
      for (int s = 0; s < SLICES; s++) begin
        position[s] = (round < SWEEP_ROUNDS - 1) ? s + 5 * round : 60 + s % 4;
        if (round < SWEEP_ROUNDS - 1 && position[s] >= 60) begin
          position[s] = -1;
        end
        used_sets[s] = '0;
        x[s] = fresh_line(s);
        y[s] = fresh_line(s);
        w[s] = ahead ? make_line(s, int'(set_of(y[s])), 35'(random64())) : fresh_line(s);
        reader[s] = (round + 2 * s) % HOSTS;
        other[s] = (reader[s] + 5) % HOSTS;
        third[s] = (reader[s] + 9) % HOSTS;
      end

      // line w takes the first way of the set of y, so that the read of y decided just ahead of the correction takes the second
      if (ahead) begin
        for (int s = 0; s < SLICES; s++) begin
          if (position[s] >= 0) begin
            send_read(1'b0, third[s], w[s]);
          end
        end
        wait_quiet();
      end

      // the entry of line x takes the flip
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          reg_write(s + 1, REG_ERR_INJECT, inject_value(position[s], 0, 1'b0));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          send_read(1'b0, reader[s], x[s]);
        end
      end
      wait_quiet();

      // the lookup that meets the flip comes right behind a read, or right ahead of two reads
      mark = model.bisnp_log.size();
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          if (ahead) begin
            send_read_and_write(1'b0, other[s], y[s], x[s], 1);
          end else begin
            send_read_and_write(1'b0, other[s], y[s], x[s], -1);
            wait_cycles(1);
            send_read(1'b0, third[s], w[s]);
          end
          wait_cycles(12);
        end
      end
      wait_quiet();
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          model.expect_bisnp(mark, x[s], 1'b0, 16'(1) << reader[s], 1'b0, $sformatf("a write that met a flip of bit %0d in slice %0d", position[s], s));
          if (position[s] < 60) begin
            expected_corrected[s]++;
          end
        end
      end

      // the entries written around the correction hold their hosts
      mark = model.bisnp_log.size();
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          send_write(y[s], 0);
          send_write(w[s], 0);
        end
      end
      wait_quiet();
      for (int s = 0; s < SLICES; s++) begin
        if (position[s] >= 0) begin
          model.expect_bisnp(mark, y[s], 1'b0, 16'(1) << other[s], 1'b0, $sformatf("a write to a line read beside a correction in slice %0d", s));
          model.expect_bisnp(mark, w[s], 1'b0, 16'(1) << third[s], 1'b0, $sformatf("a write to a line read beside a correction in slice %0d", s));
        end
      end
    end
  endtask

  // the last BIRsp of a write hit and a write that meets a single-bit error, timed so that the update of the
  // first reaches l0 just as the second leaves l1 and the update waits out the correction; slice s sends
  // the write s cycles after the answer
  task automatic errors_update_beside_correction();
    line_t a[SLICES];
    line_t x[SLICES];
    int mark;
    for (int s = 0; s < SLICES; s++) begin
      used_sets[s] = '0;
      a[s] = fresh_line(s);
      x[s] = fresh_line(s);
      send_read(1'b0, s, a[s]);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      reg_write(s + 1, REG_ERR_INJECT, inject_value(7 * s + 2, 0, 1'b0));
    end
    for (int s = 0; s < SLICES; s++) begin
      send_read(1'b0, s + 8, x[s]);
    end
    wait_quiet();
    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    for (int s = 0; s < SLICES; s++) begin
      send_write(a[s], 0);
    end
    wait_bisnp_count(mark + SLICES, "writes held before a correction");
    hold_answers = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      release_answers(a[s], 1'b0, 1 + WRITE_PORT_CYCLES);
      wait_cycles(s);
      send_write(x[s], 0);
      wait_cycles(60);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      model.expect_bisnp(mark, a[s], 1'b0, 16'(1) << s, 1'b0, $sformatf("a write held beside a correction in slice %0d", s));
      model.expect_bisnp(mark, x[s], 1'b0, 16'(1) << (s + 8), 1'b0, $sformatf("a write that met a flip in slice %0d", s));
      expected_corrected[s]++;
    end
  endtask

  task automatic test_errors();
    start_unit();
    errors_u_way_count();
    errors_single_bit();
    errors_double_bit();
    errors_protocol();
    errors_ring();
    errors_stale();
    errors_protocol_lanes();
    errors_ecc_sweep();
    errors_update_beside_correction();
    check_error_counters("after the errors");
  endtask

  // resets

  task automatic check_first_access(string what);
    if (first_write_cycle != first_wreq_credit_cycle + 1) begin
      fail($sformatf("%s: the first write beat was sampled in cycle %0d, the first credit in %0d", what, first_write_cycle, first_wreq_credit_cycle));
    end
    if (first_read_cycle != first_hrd_credit_cycle + 1) begin
      fail($sformatf("%s: the first host read was sampled in cycle %0d, the first credit in %0d", what, first_read_cycle, first_hrd_credit_cycle));
    end
  endtask

  // garbage in the three ignored ring cycles and the header in the fourth, whose answer a core reset nearby may turn into an error
  task automatic ring_reset_then_access(int cycles, bit core_quiet, string what);
    logic [15:0] value;
    bit error;
    bit lost;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      ring_in_valid = 1'(random32());
      ring_in_data = 16'(random32());
      @(posedge ring_clk);
      #1;
    end
    ring_rst_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'(random32());
      ring_in_data = 16'(random32());
      @(posedge ring_clk);
      #1;
    end
    ring_access(1'b0, 1, REG_SLICE_STATUS, 16'h0, 1'b1, error, value, lost);
    if (lost || (core_quiet && (error || !value[0]))) begin
      fail($sformatf("%s: a ring read in the fourth ring_clk cycle after the ring reset returned %04h (error %0d, lost %0d)", what, value, error, lost));
    end
  endtask

  // a write header to slice 0 and a ring reset where its data flit would follow: the access is dropped
  // without a response and the register keeps its value, which is not the reset value
  localparam logic [15:0] HEADER_LIMIT = 16'd9;

  task automatic ring_reset_after_header();
    logic [15:0] value;
    bit error;
    bit lost;
    reg_write(1, REG_TRACKER_LIMIT, HEADER_LIMIT);
    ring_taken = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 1'b0, 4'd1, 1'b0, REG_TRACKER_LIMIT};
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'(random32());
    ring_rst_n = 1'b0;
    // eight cycles in reset, then the three ignored cycles
    for (int i = 0; i < 11; i++) begin
      if (i == 8) begin
        ring_rst_n = 1'b1;
      end
      if (i > 0) begin
        ring_in_valid = 1'(random32());
        ring_in_data = 16'(random32());
      end
      @(posedge ring_clk);
      #1;
    end
    ring_taken = 1'b0;
    ring_access(1'b0, 1, REG_TRACKER_LIMIT, 16'h0, 1'b1, error, value, lost);
    if (lost || error || value != HEADER_LIMIT) begin
      fail($sformatf("a write header cut off by a ring reset: TRACKER_LIMIT of slice 0 then read %04h (error %0d, lost %0d), before %04h",
                     value, error, lost, HEADER_LIMIT));
    end
    reg_write(1, REG_TRACKER_LIMIT, 16'(TRACKERS));
  endtask

  task automatic core_reset_and_recover(int cycles, bit read_epoch, string what);
    for (int i = 0; i < 3; i++) begin
      send_write(pool_line(), 0);
    end
    send_read(1'b0, random_range(0, HOSTS - 1), random_line());
    garbage_inputs = 1'b1;
    core_reset(cycles);
    wait_ready();
    garbage_inputs = 1'b0;
    check_first_access(what);
    if (read_epoch) begin
      learn_epoch();
    end
  endtask

  task automatic ring_access_meets_core_reset();
    logic [15:0] data;
    bit error;
    bit lost;
    for (int k = 0; k < 16; k++) begin
      for (int write = 0; write < 2; write++) begin
        if (!write) begin
          reg_write(3, REG_TRACKER_LIMIT, 16'd20);
        end
        ring_shift_ns = 0.37;
        fork
          ring_access(1'(write), 3, REG_TRACKER_LIMIT, 16'd7, 1'b0, error, data, lost);
          begin
            @(posedge ring_clk);
            repeat (k) @(posedge ring_clk);
            #(real'(random_range(5, 95)) / 10.0);
            rst_n = 1'b0;
            repeat (64) @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b1;
          end
        join
        if (lost) begin
          fail($sformatf("a ring access met by a core reset in ring cycle %0d lost its response", k));
        end
        if (!write && !error && data != 16'd20) begin
          fail($sformatf("a ring read met by a core reset in ring cycle %0d returned %0d without an error, the old value was 20", k, data));
        end
        wait_ready();
        expect_reg(3, REG_TRACKER_LIMIT, 16'(TRACKERS), $sformatf("TRACKER_LIMIT after a core reset in ring cycle %0d of a %s", k, write ? "write" : "read"));
      end
    end
    learn_epoch();
  endtask

  task automatic test_resets();
    bit error;
    bit lost;
    logic [15:0] value;

    start_unit();
    fill_pool();
    set_delays(1, 80);
    set_backpressure(0, 3);
    gap_percent = 20;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(2000);

    // core reset alone in mid-traffic
    core_reset_and_recover(64, 1'b1, "core reset in mid-traffic");
    wait_cycles(1500);

    // ring reset alone in mid-traffic and mid-access
    fork
      begin
        ring_access(1'b0, 8, REG_SLICE_STATUS, 16'h0, 1'b0, error, value, lost);
        if (!lost) begin
          fail("a ring access in progress at a ring reset returned a response");
        end
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_reset_then_access(8, 1'b1, "ring reset in mid-access");
      end
    join
    ring_reset_after_header();
    wait_cycles(1500);

    // both resets at their minimum lengths together, in three overlaps
    fork
      core_reset_and_recover(64, 1'b0, "both resets together");
      ring_reset_then_access(8, 1'b0, "both resets together");
    join
    learn_epoch();
    wait_cycles(500);
    fork
      core_reset_and_recover(64, 1'b0, "ring reset inside a core reset");
      begin
        wait_cycles(20);
        ring_reset_then_access(8, 1'b0, "ring reset inside a core reset");
      end
    join
    learn_epoch();
    wait_cycles(500);
    fork
      ring_reset_then_access(8, 1'b0, "core reset inside a ring reset");
      begin
        repeat (2) @(posedge ring_clk);
        core_reset_and_recover(64, 1'b0, "core reset inside a ring reset");
      end
    join
    learn_epoch();
    wait_cycles(500);

    // ring reads answered while the core is in reset
    fork
      begin
        rst_n = 1'b0;
        repeat (400) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(100);
        expect_ring_error(1'b0, 4, REG_SLICE_STATUS, "a slice read during a core reset");
        expect_ring_error(1'b0, 0, REG_UNIT_STATUS, "a top read during a core reset");
      end
    join
    wait_ready();
    learn_epoch();

    // a core reset in each ring_clk cycle of an access to a slice register
    traffic_on = 1'b0;
    wait_quiet();
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    ring_access_meets_core_reset();
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_quiet();
    short_traffic(10, 4);
  endtask

  // random traffic on a small pool, with back-pressure everywhere

  task automatic test_random();
    start_unit();
    fill_pool();
    set_delays(1, 300);
    set_backpressure(0, 6);
    gap_percent = 20;
    keep_percent = 50;
    if (seed % 2 == 0) begin
      reg_write(2, REG_TRACKER_LIMIT, 16'(random_range(1, 3)));
      reg_write(6, REG_TRACKER_LIMIT, 16'(random_range(1, 4)));
      traffic_write_percent = 60;
      traffic_read_percent = 40;
    end
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(5000);
    set_delays(200, 249);
    set_backpressure(0, 1);
    wait_cycles(2500);
    set_delays(0, 3);
    set_backpressure(4, 12);
    wait_cycles(2500);
    traffic_on = 1'b0;
    wait_quiet(100000);
  endtask

  // stuck cells, and a stream of protocol errors

  // BIST_RESULT bits of the macros that the run's plusargs give a stuck cell
  function automatic logic [10:0] stuck_macros(int slice);
    string target;
    int s;
    int m;
    logic [10:0] bits;
    bits = '0;
    if ($value$plusargs("stuck_way=%s", target) && $sscanf(target, "u_slice_%d.u_way_%d.u_mem", s, m) == 2 && s == slice) begin
      bits[m] = 1'b1;
    end
    if ($value$plusargs("stuck_payload=%s", target) && $sscanf(target, "u_slice_%d.u_payload.u_mem", s) == 1 && s == slice) begin
      bits[8] = 1'b1;
    end
    if ($value$plusargs("stuck_tracker=%s", target) && $sscanf(target, "u_slice_%d.u_tracker_%d.u_mem", s, m) == 2 && s == slice) begin
      bits[9 + m] = 1'b1;
    end
    return bits;
  endfunction

  localparam int FLOOD_SLICE = 2;
  localparam int FLOOD_RESPONSES = 65536 + 64;

  // the stuck cells sit in payload word 63 (data bit 255 of beat 1) and tracker word 31, which no tracker
  // below TRACKERS addresses; every write tracker of the slice holds a write with data bit 255 and
  // requester ID bit 11 clear, so a write that reached an unused word would leave with one of them set
  task automatic faults_fill_trackers(int slice);
    line_t lines[$];
    int mark;
    int last;
    used_sets[slice] = '0;
    for (int i = 0; i < TRACKERS; i++) begin
      lines.push_back(fresh_line(slice));
      send_read(1'b0, i % HOSTS, lines[i]);
    end
    wait_quiet();

    hold_answers = 1'b1;
    mark = model.bisnp_log.size();
    for (int i = 0; i < TRACKERS; i++) begin
      send_write(lines[i], 0);
      last = write_queue.size() - 1;
      write_queue[last].data1[255] = 1'b0;
      write_queue[last].rqid[11] = 1'b0;
    end
    wait_bisnp_count(mark + TRACKERS, $sformatf("writes that fill every tracker of slice %0d", slice));
    hold_answers = 1'b0;
    release_answers('0, 1'b1);
    wait_quiet();
  endtask

  task automatic test_faults();
    logic [15:0] control;
    logic [15:0] value;
    int stuck;
    start_unit();
    stuck = 0;
    for (int s = 0; s < SLICES; s++) begin
      stuck += $countones(stuck_macros(s));
    end
    if (stuck == 0) begin
      fail("the run names no stuck cell (+stuck_way, +stuck_payload or +stuck_tracker)");
    end

    // the march finds exactly the stuck cells, while the responses flow
    reg_write(0, REG_BIST_CONTROL, 16'h0001);
    flood_slice = FLOOD_SLICE;
    flood_on = 1'b1;
    wait_bist_done(control);
    if (control[2:1] != 2'b01) begin
      fail($sformatf("BIST_CONTROL reads %04h after a run with stuck cells, expected done without refusal", control));
    end
    for (int s = 0; s < SLICES; s++) begin
      reg_read(s + 1, REG_BIST_RESULT, value);
      if (value != {5'd0, stuck_macros(s)}) begin
        fail($sformatf("BIST_RESULT of slice %0d reads %04h, the stuck cells give %04h", s, value, {5'd0, stuck_macros(s)}));
      end
    end

    // PROTOCOL_ERRORS holds at 0xFFFF
    while (flood_sent < FLOOD_RESPONSES) begin
      @(cycle_done);
    end
    flood_on = 1'b0;
    wait_cycles(20);
    expected_protocol[FLOOD_SLICE] += flood_sent;
    expect_reg(FLOOD_SLICE + 1, REG_PROTOCOL_ERRORS, saturated(expected_protocol[FLOOD_SLICE]),
               $sformatf("PROTOCOL_ERRORS after %0d responses to trackers that wait for nothing", flood_sent));
    expect_reg(FLOOD_SLICE + 2, REG_PROTOCOL_ERRORS, 16'h0, "PROTOCOL_ERRORS of the next slice");
    expect_reg(0, REG_STALE_RESPONSES, 16'h0, "STALE_RESPONSES after a stream of current responses");

    // the stuck payload and tracker words stay out of use
    for (int s = 0; s < SLICES; s++) begin
      if (stuck_macros(s)[10:8] != '0) begin
        faults_fill_trackers(s);
      end
    end
    short_traffic(10, 4);
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    model.inject_error = $test$plusargs("inject_bench_error");
    receiver_initial = '{16, 16, 8, 8};
    set_backpressure(0, 0);
    set_delays(5, 40);
    keep_percent = 50;
    answer_round_trip = 249;
    gap_percent = 0;
    for (int h = 0; h < HOSTS; h++) begin
      next_read_tag[h] = 16'(random32());
    end
    next_write_tag = 16'(random32());
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "collisions": test_collisions();
      "errors": test_errors();
      "resets": test_resets();
      "random": test_random();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    $display("commits %0d, write completions %0d, read completions %0d, BISnp %0d, core resets %0d, cycles %0d",
             model.commits, model.write_completions, model.read_completions, model.bisnps, core_resets, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
