module bisf_sf_decide (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // l2: the operation whose way words are on the SRAM outputs
  input  logic             l2_valid,
  input  logic             l2_read,
  input  logic [5:0]       l2_index,
  input  logic [34:0]      l2_tag,
  input  logic [7:0]       l2_set,
  input  logic [39:0]      l2_pred,
  input  logic [7:0]       l2_victim,
  input  logic [7:0][63:0] rdata,
  input  logic [7:0]       l2_held,
  input  logic [39:0]      active_all,
  input  logic [39:0]      free_all,
  input  logic [7:0]       evict_all,
  input  logic             release_any,

  // predecessor and victim found at l1, for the tracker table
  output logic             record_valid,
  output logic [5:0]       record_index,
  output logic             record_pred_valid,
  output logic [5:0]       record_pred,
  output logic             record_victim_valid,
  output logic [2:0]       record_victim,

  // request fields of the trackers
  input  logic [7:0][3:0]  read_host,
  input  logic [7:0]       read_own,
  input  logic [31:0]      write_stored,

  // l3 decision
  output logic             decide_valid,
  output logic [5:0]       decide_index,
  output logic             decide_wait,
  output logic             decide_set_wait,
  output logic             decide_snoop,
  output logic             decide_update,
  output logic             decide_hold,
  output logic [2:0]       decide_way,
  output logic [15:0]      decide_pending,
  output logic             decide_data,
  output logic             decide_evict,
  output logic [34:0]      decide_victim_tag,
  output logic [15:0]      decide_base,
  output logic             commit_now,

  // pipeline control
  output logic             fix,
  output logic             block,
  output logic             l3_valid,
  output logic [7:0]       l3_set,

  // filter write of l3, one cycle after the decision
  output logic             write_valid,
  output logic [7:0]       write_set,
  output logic [2:0]       write_primary_way,
  output logic [52:0]      write_primary_word,
  output logic             write_second_valid,
  output logic [2:0]       write_second_way,
  output logic [52:0]      write_second_word,
  output logic [1:0]       write_inc,

  output logic [3:0]       ecc_single,
  output logic [3:0]       ecc_double,
  output logic             busy
);

  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_U = 2'd3;

  function automatic logic [7:0] lowest(input logic [7:0] v);
    lowest = v & (~v + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] v);
    encode8 = '0;
    for (int i = 0; i < 8; i++) begin
      encode8 = encode8 | (v[i] ? 3'(i) : 3'd0);
    end
  endfunction

  function automatic logic [5:0] encode40(input logic [39:0] v);
    encode40 = '0;
    for (int i = 0; i < 40; i++) begin
      encode40 = encode40 | (v[i] ? 6'(i) : 6'd0);
    end
  endfunction

  function automatic logic [52:0] select8(input logic [7:0] onehot, input logic [7:0][52:0] words);
    select8 = '0;
    for (int i = 0; i < 8; i++) begin
      select8 = select8 | (onehot[i] ? words[i] : 53'd0);
    end
  endfunction

  function automatic logic [15:0] sharers8(input logic [7:0] onehot, input logic [7:0][52:0] words);
    sharers8 = '0;
    for (int i = 0; i < 8; i++) begin
      sharers8 = sharers8 | (onehot[i] ? words[i][50:35] : 16'd0);
    end
  endfunction

  function automatic logic [1:0] state8(input logic [7:0] onehot, input logic [7:0][52:0] words);
    state8 = '0;
    for (int i = 0; i < 8; i++) begin
      state8 = state8 | (onehot[i] ? words[i][52:51] : 2'd0);
    end
  endfunction

  function automatic logic [34:0] tag8(input logic [7:0] onehot, input logic [7:0][52:0] words);
    tag8 = '0;
    for (int i = 0; i < 8; i++) begin
      tag8 = tag8 | (onehot[i] ? words[i][34:0] : 35'd0);
    end
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] v);
    count8 = '0;
    for (int i = 0; i < 8; i++) begin
      count8 = count8 + 4'(v[i]);
    end
  endfunction

  // l2: raw tag compare and syndromes
  logic [7:0] l2_hit;
  logic [7:0] l2_valid_way;
  logic [7:0] l2_unknown;
  logic [7:0][6:0] l2_syndrome;
  logic [7:0] l2_error;
  logic [7:0] l2_written_valid;

  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign l2_valid_way[w] = (rdata[w][52:51] != 2'd0);
    assign l2_unknown[w] = (rdata[w][52:51] == STATE_U);
    assign l2_hit[w] = l2_valid_way[w] & ~l2_unknown[w] & (rdata[w][34:0] == l2_tag);
    assign l2_error[w] = (l2_syndrome[w] != '0);
    // the way held a valid entry as last written: three or more of the four
    // uncoded copies of the valid flag set
    assign l2_written_valid[w] = (4'(rdata[w][60]) + 4'(rdata[w][61]) + 4'(rdata[w][62]) + 4'(rdata[w][63])) >= 4'd3;

    bisf_secded_check u_check (
      .word     (rdata[w]),
      .syndrome (l2_syndrome[w])
    );
  end

  // the predecessor and victim are taken only while they still exist
  logic pred_live;
  logic victim_live;
  logic l2_advance;

  assign pred_live = |(l2_pred & active_all & ~free_all);
  assign victim_live = |(l2_victim & evict_all);
  assign l2_advance = l2_valid & ~fix;

  assign record_valid = l2_advance;
  assign record_index = l2_index;
  assign record_pred_valid = pred_live;
  assign record_pred = encode40(l2_pred);
  assign record_victim_valid = victim_live;
  assign record_victim = encode8(l2_victim);

  // l2 register
  logic s3_valid;
  logic s3_read;
  logic [5:0] s3_index;
  logic [34:0] s3_tag;
  logic [7:0] s3_set;
  logic s3_squash;
  logic [7:0] s3_held;
  logic [7:0] s3_hit;
  logic [7:0] s3_valid_way;
  logic [7:0] s3_unknown;
  logic s3_released;
  logic [7:0][52:0] s3_word;
  logic [7:0][6:0] s3_check;
  logic [7:0][6:0] s3_syndrome;
  logic s3_error;
  logic [7:0] s3_unfixed;
  logic [7:0] s3_single;
  logic [7:0] s3_double;
  logic [7:0] s3_written_valid;
  logic [7:0] s3_new_entry;

  // correction of one way per extra cycle, on the words held in the l2 register
  logic [7:0] fix_onehot;
  logic [52:0] fix_raw;
  logic [6:0] fix_check;
  logic [6:0] fix_syndrome;
  logic [52:0] fix_corrected;
  logic [52:0] fix_word;
  logic fix_single;
  logic fix_double;
  logic fix_valid_way;
  logic fix_unknown;
  logic fix_hit;

  assign fix = s3_valid & (s3_unfixed != '0);
  assign fix_onehot = lowest(s3_unfixed);

  always_comb begin
    fix_raw = '0;
    fix_check = '0;
    fix_syndrome = '0;
    for (int w = 0; w < 8; w++) begin
      fix_raw = fix_raw | (fix_onehot[w] ? s3_word[w] : 53'd0);
      fix_check = fix_check | (fix_onehot[w] ? s3_check[w] : 7'd0);
      fix_syndrome = fix_syndrome | (fix_onehot[w] ? s3_syndrome[w] : 7'd0);
    end
  end

  bisf_secded_correct u_correct (
    .word     ({4'b0000, fix_check, fix_raw}),
    .syndrome (fix_syndrome),
    .data     (fix_corrected),
    .single   (fix_single),
    .double   (fix_double)
  );

  // an uncorrectable word becomes U: every host a sharer, every line of the set a match
  assign fix_word = fix_double ? {STATE_U, 16'hffff, fix_raw[34:0]} : fix_corrected;
  assign fix_valid_way = (fix_word[52:51] != 2'd0);
  assign fix_unknown = (fix_word[52:51] == STATE_U);
  assign fix_hit = fix_valid_way & ~fix_unknown & (fix_word[34:0] == s3_tag);

  // request fields load with the lookup, each way word also with its correction
  logic field_clk;

  bisf_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (l2_advance),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    s3_read <= l2_read;
    s3_index <= l2_index;
    s3_tag <= l2_tag;
    s3_set <= l2_set;
    s3_squash <= pred_live | victim_live;
    s3_held <= l2_held;
    s3_released <= release_any;
    s3_error <= |l2_error;
    s3_check <= '{rdata[7][59:53], rdata[6][59:53], rdata[5][59:53], rdata[4][59:53],
                  rdata[3][59:53], rdata[2][59:53], rdata[1][59:53], rdata[0][59:53]};
    s3_syndrome <= l2_syndrome;
    s3_written_valid <= l2_written_valid;
  end

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic word_clk;
    logic [52:0] word_q;

    bisf_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (l2_advance | (fix & fix_onehot[w])),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= fix ? fix_word : rdata[w][52:0];
    end

    assign s3_word[w] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_unfixed <= '0;
    end else if (fix) begin
      s3_unfixed <= s3_unfixed & ~fix_onehot;
    end else begin
      s3_valid <= l2_valid;
      s3_unfixed <= l2_valid ? l2_error : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fix) begin
      for (int w = 0; w < 8; w++) begin
        if (fix_onehot[w]) begin
          s3_hit[w] <= fix_hit;
          s3_valid_way[w] <= fix_valid_way;
          s3_unknown[w] <= fix_unknown;
          s3_single[w] <= fix_single;
          s3_double[w] <= fix_double;
          // a U way counts as a new entry unless the way held one as written:
          // the fields of an uncorrectable word cannot tell
          s3_new_entry[w] <= ~s3_written_valid[w];
        end
      end
    end else if (l2_advance) begin
      s3_hit <= l2_hit;
      s3_valid_way <= l2_valid_way;
      s3_unknown <= l2_unknown;
      s3_single <= '0;
      s3_double <= '0;
      s3_new_entry <= '0;
    end
  end

  // l3 decision
  logic decide_now;
  logic [34:0] tag;
  logic [3:0] host;
  logic own;
  logic [15:0] host_bit;
  logic hit_any;
  logic [7:0] hit_onehot;
  logic [15:0] hit_sharers;
  logic [1:0] hit_state;
  logic [7:0] free_mask;
  logic [7:0] free_onehot;
  logic [7:0] victim_mask;
  logic [7:0] victim_onehot;
  logic [15:0] victim_sharers;
  logic [2:0] victim_pointer;
  logic [15:0] others;

  assign decide_now = s3_valid & ~fix;
  assign tag = s3_tag;
  assign host = read_host[s3_index[2:0]];
  assign own = read_own[s3_index[2:0]];
  assign host_bit = 16'd1 << host;

  assign hit_any = |s3_hit;
  assign hit_onehot = lowest(s3_hit);
  assign hit_sharers = sharers8(hit_onehot, s3_word);
  assign hit_state = state8(hit_onehot, s3_word);
  assign others = hit_sharers & ~host_bit;

  assign free_mask = ~s3_valid_way & ~s3_held;
  assign free_onehot = lowest(free_mask);

  // victims rotate from a pointer that moves on each eviction; a U way is never one
  logic [7:0] victim_upper;
  logic unknown_any;
  logic set_released;

  assign victim_mask = s3_valid_way & ~s3_unknown & ~s3_held;
  assign victim_upper = victim_mask & ~((8'd1 << victim_pointer) - 8'd1);
  assign victim_onehot = (victim_upper != '0) ? lowest(victim_upper) : lowest(victim_mask);
  assign victim_sharers = sharers8(victim_onehot, s3_word);
  assign unknown_any = |s3_unknown;

  // a hold released after the held-way mask was formed wakes no one, so the
  // request tries again at once instead of waiting
  assign set_released = s3_released | release_any;

  logic dec_write;
  logic [7:0] dec_onehot;
  logic [52:0] dec_word;
  logic dec_inc;

  always_comb begin
    decide_wait = 1'b0;
    decide_set_wait = 1'b0;
    decide_snoop = 1'b0;
    decide_update = 1'b0;
    decide_hold = 1'b0;
    decide_way = encode8(hit_onehot);
    decide_pending = hit_sharers;
    decide_data = 1'b0;
    decide_evict = 1'b0;
    decide_base = '0;
    dec_write = 1'b0;
    dec_onehot = hit_onehot;
    dec_word = {hit_state, hit_sharers | host_bit, tag};
    dec_inc = 1'b0;

    if (s3_squash) begin
      decide_wait = 1'b1;
    end else if (!s3_read) begin
      // write: a hit snoops every sharer, then invalidates its way; a U way adds every host
      decide_hold = hit_any;
      if (unknown_any) begin
        decide_pending = 16'hffff;
        decide_snoop = 1'b1;
      end else if (hit_any) begin
        decide_snoop = (hit_sharers != '0);
        decide_update = (hit_sharers == '0);
      end
    end else if (unknown_any) begin
      // read beside a U way: every other host is snooped, and only a way of its own line is updated
      decide_hold = hit_any;
      decide_pending = ~host_bit;
      decide_data = ~own;
      decide_base = (hit_any & ~own) ? hit_sharers : 16'd0;
      decide_snoop = 1'b1;
    end else if (hit_any) begin
      decide_hold = 1'b1;
      if (!own) begin
        if (hit_state == STATE_E && !hit_sharers[host]) begin
          // shared read of a line that another host owns
          decide_data = 1'b1;
          decide_base = hit_sharers;
          decide_snoop = (hit_sharers != '0);
          decide_update = (hit_sharers == '0);
        end else begin
          dec_write = 1'b1;
        end
      end else if (others != '0) begin
        decide_pending = others;
        decide_snoop = 1'b1;
      end else begin
        dec_write = 1'b1;
        dec_word = {STATE_E, host_bit, tag};
      end
    end else if (free_mask != '0) begin
      decide_hold = 1'b1;
      decide_way = encode8(free_onehot);
      dec_write = 1'b1;
      dec_onehot = free_onehot;
      dec_word = {(own ? STATE_E : STATE_S), host_bit, tag};
      dec_inc = 1'b1;
    end else if (victim_mask != '0) begin
      decide_hold = 1'b1;
      decide_way = encode8(victim_onehot);
      decide_pending = victim_sharers;
      decide_evict = 1'b1;
      decide_snoop = (victim_sharers != '0);
      decide_update = (victim_sharers == '0);
    end else begin
      decide_wait = 1'b1;
      decide_set_wait = ~set_released;
    end
  end

  assign decide_valid = decide_now;
  assign decide_index = s3_index;
  assign decide_victim_tag = tag8(victim_onehot, s3_word);
  assign commit_now = decide_now & ~s3_read & ~s3_squash & ~hit_any & ~unknown_any & write_stored[s3_index[4:0]];

  // the lowest corrected word goes back to its way at once; it is chosen apart
  // from the decision, whose own write takes its place when both name one way
  logic [7:0] back_mask;
  logic [7:0] back_onehot;
  logic back_write;
  logic [52:0] back_word;
  logic back_inc;

  assign back_mask = s3_single | (s3_double & ~s3_held);
  assign back_onehot = lowest(back_mask);
  assign back_write = (back_mask != '0) & ~(dec_write & (back_onehot == dec_onehot));
  assign back_word = select8(back_onehot, s3_word);
  assign back_inc = |(back_onehot & s3_double & s3_new_entry);

  // every write of l3 is reserved by closing l0 in the decision cycle
  assign block = decide_now & (s3_read | s3_error);
  assign l3_valid = s3_valid;
  assign l3_set = s3_set;

  logic write_fire;

  assign write_fire = write_valid & ~fix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      victim_pointer <= '0;
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      if (decide_now & (dec_write | back_write)) begin
        write_valid <= 1'b1;
      end else if (write_fire) begin
        write_valid <= 1'b0;
      end
      if (decide_now & decide_evict) begin
        victim_pointer <= encode8(victim_onehot) + 3'd1;
      end
      ecc_single <= decide_now ? count8(s3_single) : 4'd0;
      ecc_double <= decide_now ? count8(s3_double) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_now & (dec_write | back_write)) begin
      write_set <= s3_set;
      write_primary_way <= dec_write ? encode8(dec_onehot) : encode8(back_onehot);
      write_primary_word <= dec_write ? dec_word : back_word;
      write_second_valid <= dec_write & back_write;
      write_second_way <= encode8(back_onehot);
      write_second_word <= back_word;
      write_inc <= 2'(dec_write & dec_inc) + 2'(back_write & back_inc);
    end
  end

  assign busy = s3_valid | write_valid;

  // no way of a set may hold the line twice, and a lookup never hits a way
  // that another tracker still holds
  always_ff @(posedge clk) begin
    if (rst_n && decide_now && !s3_squash && !s3_error) begin
      assert ((s3_hit & (s3_hit - 8'd1)) == '0) else $error("line found in two ways");
      assert (set_released || (s3_hit & s3_held) == '0) else $error("lookup hits a held way");
    end
  end

endmodule
