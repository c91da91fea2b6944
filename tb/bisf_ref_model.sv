`timescale 1ns/1ps

import bisf_tb_pkg::*;

class bisf_ref_model;

  typedef struct {
    line_t addr;
    logic [11:0] rqid;
    logic [15:0] tag;
    mask_t mask0;
    mask_t mask1;
    data_t data0;
    data_t data1;
    bit complete;
    bit committed;
    longint t_beat0;
    longint t_commit;
  } write_t;

  typedef struct {
    line_t addr;
    int host;
    bit own;
    logic [15:0] tag;
    longint t_arrival;
  } read_t;

  // what the hosts may hold of one line, and whom the filter may name for it besides readers
  typedef struct {
    logic [15:0] cached;
    logic [15:0] exclusive;
    logic [15:0] reading;
    logic [15:0] tracked;
  } line_state_t;

  typedef struct {
    line_t addr;
    bit data;
    logic [15:0] hosts;
    logic [15:0] pending;
    longint t_issue;
  } snoop_t;

  write_t writes[int];
  int line_writes[line_t][$];
  int write_by_key[logic [27:0]];
  int next_write;

  read_t reads[int];
  int read_by_key[logic [19:0]];
  int line_reads[line_t][$];
  int next_read;

  line_state_t lines[line_t];
  snoop_t snoops[bitag_t];
  bit widened_sets[logic [10:0]];

  read_record_t read_log[$];
  bisnp_record_t bisnp_log[$];
  commit_record_t commit_log[$];
  completion_record_t completion_log[$];

  int epoch;
  bit inject_error;
  bit injected;

  int commits;
  int write_completions;
  int read_completions;
  int bisnps;
  longint last_latency;
  longint commit_times[$];
  real round_trip_sum;
  int round_trip_count;

  function new();
    epoch = -1;
    inject_error = 1'b0;
    injected = 1'b0;
    last_latency = 0;
    next_write = 0;
    next_read = 0;
    commits = 0;
    write_completions = 0;
    read_completions = 0;
    bisnps = 0;
    round_trip_sum = 0.0;
    round_trip_count = 0;
  endfunction

  function automatic line_state_t state_of(line_t a);
    line_state_t s;
    if (lines.exists(a)) begin
      return lines[a];
    end
    s.cached = '0;
    s.exclusive = '0;
    s.reading = '0;
    s.tracked = '0;
    return s;
  endfunction

  function automatic void put_state(line_t a, line_state_t s);
    if (s.cached == 0 && s.exclusive == 0 && s.reading == 0 && s.tracked == 0) begin
      if (lines.exists(a)) begin
        lines.delete(a);
      end
    end else begin
      lines[a] = s;
    end
  endfunction

  function automatic bit key_in_use(logic [11:0] rqid, logic [15:0] tag);
    return write_by_key.exists({rqid, tag});
  endfunction

  function automatic bit read_key_in_use(int host, logic [15:0] tag);
    return read_by_key.exists({4'(host), tag});
  endfunction

  function automatic bit host_reading(int host, line_t a);
    line_state_t s;
    s = state_of(a);
    return s.reading[host];
  endfunction

  function automatic bit host_caches(int host, line_t a);
    line_state_t s;
    s = state_of(a);
    return s.cached[host];
  endfunction

  function automatic bit host_exclusive(int host, line_t a);
    line_state_t s;
    s = state_of(a);
    return s.exclusive[host];
  endfunction

  // writes

  function automatic int write_arrived(line_t a, logic [11:0] rqid, logic [15:0] tag,
                                       mask_t mask0, data_t data0, longint t);
    write_t w;
    int id;
    if (key_in_use(rqid, tag)) begin
      bench_fail($sformatf("bench reused requester %03h tag %04h", rqid, tag));
    end
    id = next_write;
    next_write++;
    w.addr = a;
    w.rqid = rqid;
    w.tag = tag;
    w.mask0 = mask0;
    w.data0 = data0;
    w.mask1 = '0;
    w.data1 = '0;
    w.complete = 1'b0;
    w.committed = 1'b0;
    w.t_beat0 = t;
    w.t_commit = -1;
    writes[id] = w;
    line_writes[a].push_back(id);
    write_by_key[{rqid, tag}] = id;
    return id;
  endfunction

  function automatic void write_beat1(int id, mask_t mask1, data_t data1);
    writes[id].mask1 = mask1;
    writes[id].data1 = data1;
    writes[id].complete = 1'b1;
  endfunction

  // +inject_bench_error flips one bit of the first expectation, to show that the comparison can fail
  function automatic data_t expected_data0(int id);
    data_t expected;
    expected = writes[id].data0;
    if (inject_error && !injected) begin
      expected[0] = ~expected[0];
    end
    return expected;
  endfunction

  function automatic bit write_matches(int id, mask_t m0, data_t d0, mask_t m1, data_t d1);
    write_t w;
    w = writes[id];
    return w.complete && w.mask0 == m0 && expected_data0(id) == d0 && w.mask1 == m1 && w.data1 == d1;
  endfunction

  function automatic void commit(line_t a, mask_t m0, data_t d0, mask_t m1, data_t d1, longint t);
    int id;
    write_t w;
    line_state_t s;
    if (!line_writes.exists(a)) begin
      bench_fail($sformatf("cycle %0d: commit of line %012h, which has no outstanding write", t, a));
    end
    id = line_writes[a][0];
    w = writes[id];
    if (!write_matches(id, m0, d0, m1, d1)) begin
      for (int j = 1; j < line_writes[a].size(); j++) begin
        if (write_matches(line_writes[a][j], m0, d0, m1, d1)) begin
          bench_fail($sformatf("cycle %0d: line %012h committed the write that arrived in cycle %0d ahead of the one that arrived in cycle %0d",
                               t, a, writes[line_writes[a][j]].t_beat0, w.t_beat0));
        end
      end
      if (!w.complete) begin
        bench_fail($sformatf("cycle %0d: line %012h committed before beat 1 of its write arrived", t, a));
      end
      bench_fail($sformatf("cycle %0d: commit of line %012h (write of cycle %0d) carries mask %08h/%08h data %064h/%064h, expected %08h/%08h data %064h/%064h",
                           t, a, w.t_beat0, m0, m1, d0, d1, w.mask0, w.mask1, expected_data0(id), w.data1));
    end
    injected = inject_error;
    s = state_of(a);
    if (s.cached != 0) begin
      bench_fail($sformatf("cycle %0d: write to line %012h committed while hosts %04h may hold the line", t, a, s.cached));
    end
    void'(line_writes[a].pop_front());
    if (line_writes[a].size() == 0) begin
      line_writes.delete(a);
    end
    writes[id].committed = 1'b1;
    writes[id].t_commit = t;
    last_latency = t - w.t_beat0;
    commits++;
    commit_times.push_back(t);

    // the entry was invalidated or missed
    s.tracked = '0;
    put_state(a, s);
  endfunction

  // host reads

  function automatic int read_arrived(bit own, int host, line_t a, logic [15:0] tag, longint t);
    read_t r;
    line_state_t s;
    int id;
    if (read_key_in_use(host, tag)) begin
      bench_fail($sformatf("bench reused host %0d tag %04h", host, tag));
    end
    s = state_of(a);
    if (s.reading[host]) begin
      bench_fail($sformatf("bench sent a second read of line %012h for host %0d", a, host));
    end
    id = next_read;
    next_read++;
    r.addr = a;
    r.host = host;
    r.own = own;
    r.tag = tag;
    r.t_arrival = t;
    reads[id] = r;
    read_by_key[{4'(host), tag}] = id;
    line_reads[a].push_back(id);
    s.reading[host] = 1'b1;
    put_state(a, s);
    return id;
  endfunction

  // completions

  function automatic void completion(int lane, bit kind, logic [11:0] id, logic [15:0] tag, longint t);
    if (kind == 1'b0) begin
      write_done(lane, id, tag, t);
    end else begin
      read_tracked(lane, id, tag, t);
    end
  endfunction

  function automatic void write_done(int lane, logic [11:0] rqid, logic [15:0] tag, longint t);
    int id;
    write_t w;
    if (!write_by_key.exists({rqid, tag})) begin
      bench_fail($sformatf("cycle %0d: write done on lane %0d for requester %03h tag %04h, which has no outstanding write", t, lane, rqid, tag));
    end
    id = write_by_key[{rqid, tag}];
    w = writes[id];
    if (!w.committed) begin
      bench_fail($sformatf("cycle %0d: write done for line %012h (requester %03h tag %04h) before its commit", t, w.addr, rqid, tag));
    end
    if (t <= w.t_commit + 1) begin
      bench_fail($sformatf("cycle %0d: write done for line %012h before beat 1 of its commit (cycle %0d) had left", t, w.addr, w.t_commit + 1));
    end
    if (lane != int'(slice_of(w.addr) >= 4)) begin
      bench_fail($sformatf("cycle %0d: write done for line %012h of slice %0d on lane %0d", t, w.addr, slice_of(w.addr), lane));
    end
    write_by_key.delete({rqid, tag});
    writes.delete(id);
    write_completions++;
  endfunction

  function automatic void read_tracked(int lane, logic [11:0] cid, logic [15:0] tag, longint t);
    int id;
    int h;
    read_t r;
    line_state_t s;
    logic [15:0] me;
    if (cid[11:4] != 0) begin
      bench_fail($sformatf("cycle %0d: read tracked with id %03h, bits 11:4 not zero", t, cid));
    end
    h = int'(cid[3:0]);
    if (!read_by_key.exists({4'(h), tag})) begin
      bench_fail($sformatf("cycle %0d: read tracked on lane %0d for host %0d tag %04h, which has no outstanding read", t, lane, h, tag));
    end
    id = read_by_key[{4'(h), tag}];
    r = reads[id];
    if (lane != int'(slice_of(r.addr) >= 4)) begin
      bench_fail($sformatf("cycle %0d: read tracked for line %012h of slice %0d on lane %0d", t, r.addr, slice_of(r.addr), lane));
    end
    if (line_reads[r.addr][0] != id) begin
      bench_fail($sformatf("cycle %0d: read of line %012h by host %0d (arrived cycle %0d) tracked ahead of an earlier read of the line (arrived cycle %0d)",
                           t, r.addr, h, r.t_arrival, reads[line_reads[r.addr][0]].t_arrival));
    end
    void'(line_reads[r.addr].pop_front());
    if (line_reads[r.addr].size() == 0) begin
      line_reads.delete(r.addr);
    end
    s = state_of(r.addr);
    me = 16'(1) << h;
    if (r.own) begin
      if ((s.cached & ~me) != 0) begin
        bench_fail($sformatf("cycle %0d: own read of line %012h by host %0d tracked while hosts %04h still hold the line",
                             t, r.addr, h, s.cached & ~me));
      end
      s.cached = me;
      s.exclusive = me;
      s.reading &= ~me;
      s.tracked = me;
    end else begin
      if ((s.exclusive & ~me) != 0) begin
        bench_fail($sformatf("cycle %0d: shared read of line %012h by host %0d tracked while host(s) %04h hold it exclusive",
                             t, r.addr, h, s.exclusive & ~me));
      end
      s.cached |= me;
      s.exclusive &= ~me;
      s.reading &= ~me;
      s.tracked |= me;
    end
    put_state(r.addr, s);
    read_log.push_back('{host: h, tag: tag, t_arrival: r.t_arrival, t_done: t});
    read_by_key.delete({4'(h), tag});
    reads.delete(id);
    read_completions++;
  endfunction

  // BISnp and BIRsp

  function automatic bit reads_in_slice(int slice);
    foreach (reads[i]) begin
      if (int'(slice_of(reads[i].addr)) == slice) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void bisnp(bit data, logic [15:0] hosts, line_t a, bitag_t bitag, longint t);
    snoop_t n;
    line_state_t s;
    int tracker;
    tracker = int'(bitag[5:0]);
    if (hosts == 0) begin
      bench_fail($sformatf("cycle %0d: BISnp for line %012h names no host", t, a));
    end
    if (tracker > LAST_TRACKER || (tracker >= TRACKERS && tracker < FIRST_READ_TRACKER)) begin
      bench_fail($sformatf("cycle %0d: BISnp for line %012h carries tracker %0d", t, a, tracker));
    end
    if (bitag[8:6] != slice_of(a)) begin
      bench_fail($sformatf("cycle %0d: BISnp for line %012h of slice %0d carries slice %0d in its BITag", t, a, slice_of(a), bitag[8:6]));
    end
    if (epoch < 0) begin
      epoch = int'(bitag[10:9]);
    end else if (int'(bitag[10:9]) != epoch) begin
      bench_fail($sformatf("cycle %0d: BISnp for line %012h carries epoch %0d, expected %0d", t, a, bitag[10:9], epoch));
    end
    if (snoops.exists(bitag)) begin
      bench_fail($sformatf("cycle %0d: second BISnp with BITag %03h while the first (line %012h) awaits BIRsp", t, bitag, snoops[bitag].addr));
    end
    if (data && tracker < FIRST_READ_TRACKER) begin
      bench_fail($sformatf("cycle %0d: BISnpData for line %012h from write tracker %0d", t, a, tracker));
    end
    if (data && popcount16(hosts) != 1 && !set_widened(a)) begin
      bench_fail($sformatf("cycle %0d: BISnpData for line %012h names hosts %04h, not one owner", t, a, hosts));
    end
    if (tracker < FIRST_READ_TRACKER && !line_writes.exists(a)) begin
      bench_fail($sformatf("cycle %0d: BISnp from write tracker %0d for line %012h, which has no outstanding write", t, tracker, a));
    end
    if (tracker >= FIRST_READ_TRACKER && !reads_in_slice(int'(slice_of(a)))) begin
      bench_fail($sformatf("cycle %0d: BISnp from read tracker %0d for line %012h while slice %0d has no outstanding read", t, tracker, a, slice_of(a)));
    end
    s = state_of(a);
    if (!set_widened(a)) begin
      if ((hosts & ~(s.tracked | s.reading)) != 0) begin
        bench_fail($sformatf("cycle %0d: BISnp for line %012h names hosts %04h that the filter cannot hold (may name %04h)",
                             t, a, hosts, s.tracked | s.reading));
      end
      // the filter names such a host only once the read is tracked, and its completion leaves first
      if ((hosts & s.reading & ~s.tracked) != 0) begin
        bench_fail($sformatf("cycle %0d: BISnp for line %012h names hosts %04h ahead of the completion of their read of the line",
                             t, a, hosts & s.reading & ~s.tracked));
      end
    end
    n.addr = a;
    n.data = data;
    n.hosts = hosts;
    n.pending = hosts;
    n.t_issue = t;
    snoops[bitag] = n;
    bisnps++;
  endfunction

  function automatic bit snoop_pending(bitag_t bitag, int host);
    if (!snoops.exists(bitag)) begin
      return 1'b0;
    end
    return snoops[bitag].pending[host];
  endfunction

  function automatic bit snoop_is_data(bitag_t bitag);
    if (!snoops.exists(bitag)) begin
      return 1'b0;
    end
    return snoops[bitag].data;
  endfunction

  // the host's answer, chosen when it is sent
  function automatic bit host_keeps(bitag_t bitag, int host, int keep_percent);
    if (!snoop_is_data(bitag)) begin
      return 1'b0;
    end
    if (!host_caches(host, snoops[bitag].addr)) begin
      return 1'b0;
    end
    return chance(keep_percent);
  endfunction

  function automatic void answered(bitag_t bitag, int host, bit keep, longint t);
    snoop_t n;
    line_state_t s;
    logic [15:0] me;
    if (!snoop_pending(bitag, host)) begin
      bench_fail($sformatf("cycle %0d: bench answered BITag %03h for host %0d, which it does not wait for", t, bitag, host));
    end
    n = snoops[bitag];
    me = 16'(1) << host;
    s = state_of(n.addr);
    s.exclusive &= ~me;
    if (!keep) begin
      s.cached &= ~me;
    end
    n.pending &= ~me;
    if (n.data && !keep) begin
      s.tracked &= ~me;
    end
    if (n.pending == 0) begin
      round_trip_sum += real'(t - n.t_issue);
      round_trip_count++;
      if (!n.data) begin
        s.tracked = '0;
      end
      snoops.delete(bitag);
    end else begin
      snoops[bitag] = n;
    end
    put_state(n.addr, s);
  endfunction

  function automatic void silent_drop(int host, line_t a);
    line_state_t s;
    s = state_of(a);
    s.cached[host] = 1'b0;
    s.exclusive[host] = 1'b0;
    put_state(a, s);
  endfunction

  // a set with a U way names every host for each of its lines until a core reset
  function automatic void widen_set(line_t a);
    widened_sets[{slice_of(a), set_of(a)}] = 1'b1;
  endfunction

  function automatic bit set_widened(line_t a);
    return widened_sets.exists({slice_of(a), set_of(a)});
  endfunction

  // resets

  // the specification asks that no host holds a line when rst_n is asserted
  function automatic void hosts_drop_all();
    foreach (lines[a]) begin
      lines[a].cached = '0;
      lines[a].exclusive = '0;
    end
  endfunction

  function automatic void core_reset();
    writes.delete();
    line_writes.delete();
    write_by_key.delete();
    reads.delete();
    read_by_key.delete();
    line_reads.delete();
    lines.delete();
    snoops.delete();
    widened_sets.delete();
  endfunction

  // a core reset advances the epoch, a reset of the whole unit sets it to zero
  function automatic void epoch_after_reset(bit whole_unit);
    if (whole_unit) begin
      epoch = 0;
    end else if (epoch >= 0) begin
      epoch = (epoch + 1) % 4;
    end
  endfunction

  function automatic bit quiet();
    return writes.size() == 0 && reads.size() == 0 && snoops.size() == 0;
  endfunction

  function automatic string outstanding();
    string text;
    int shown;
    text = $sformatf("%0d writes, %0d reads, %0d BISnp outstanding", writes.size(), reads.size(), snoops.size());
    shown = 0;
    foreach (writes[i]) begin
      if (shown < 4) begin
        text = {text, $sformatf("; write line %012h from cycle %0d %s", writes[i].addr, writes[i].t_beat0,
                                writes[i].committed ? "awaits its completion" : (writes[i].complete ? "uncommitted" : "awaits beat 1"))};
      end
      shown++;
    end
    shown = 0;
    foreach (reads[i]) begin
      if (shown < 4) begin
        text = {text, $sformatf("; read of line %012h by host %0d from cycle %0d", reads[i].addr, reads[i].host, reads[i].t_arrival)};
      end
      shown++;
    end
    shown = 0;
    foreach (snoops[b]) begin
      if (shown < 4) begin
        text = {text, $sformatf("; BISnp %03h line %012h from cycle %0d awaits hosts %04h", b, snoops[b].addr, snoops[b].t_issue, snoops[b].pending)};
      end
      shown++;
    end
    return text;
  endfunction

  // BISnp records for a line from log position mark on
  function automatic int count_bisnp(int mark, line_t a);
    int n;
    n = 0;
    for (int i = mark; i < bisnp_log.size(); i++) begin
      if (bisnp_log[i].addr == a) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic void expect_bisnp(int mark, line_t a, bit data, logic [15:0] hosts, bit from_read, string what);
    int found;
    found = -1;
    for (int i = mark; i < bisnp_log.size(); i++) begin
      if (bisnp_log[i].addr == a) begin
        if (found >= 0) begin
          bench_fail($sformatf("%s: more than one BISnp for line %012h", what, a));
        end
        found = i;
      end
    end
    if (found < 0) begin
      bench_fail($sformatf("%s: no BISnp for line %012h", what, a));
    end
    if (bisnp_log[found].data != data || bisnp_log[found].hosts != hosts || (int'(bisnp_log[found].bitag[5:0]) >= FIRST_READ_TRACKER) != from_read) begin
      bench_fail($sformatf("%s: BISnp%s to hosts %04h with tracker %0d for line %012h, expected BISnp%s to hosts %04h from a %s tracker",
                     what, bisnp_log[found].data ? "Data" : "Inv", bisnp_log[found].hosts, bisnp_log[found].bitag[5:0], a,
                     data ? "Data" : "Inv", hosts, from_read ? "read" : "write"));
    end
  endfunction

  function automatic void expect_no_bisnp(int mark, line_t a, string what);
    if (count_bisnp(mark, a) != 0) begin
      bench_fail($sformatf("%s: unexpected BISnp for line %012h", what, a));
    end
  endfunction

  function automatic longint commit_cycle(int mark, line_t a);
    for (int i = mark; i < commit_log.size(); i++) begin
      if (commit_log[i].addr == a) begin
        return commit_log[i].t;
      end
    end
    return -1;
  endfunction

  function automatic longint read_tracked_cycle(int mark, int host, logic [15:0] tag);
    for (int i = mark; i < completion_log.size(); i++) begin
      if (completion_log[i].kind && completion_log[i].id == 12'(host) && completion_log[i].tag == tag) begin
        return completion_log[i].t;
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] cached_hosts(line_t a);
    line_state_t s;
    s = state_of(a);
    return s.cached;
  endfunction

endclass
