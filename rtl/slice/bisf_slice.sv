module bisf_slice #(
  parameter int TRACKERS = 28
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // test_mode acts in the top's reset synchronizers, and the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  input  logic         req_beat,
  input  logic [45:3]  req_addr,
  input  logic [11:0]  req_rqid,
  input  logic [15:0]  req_tag,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_data,
  output logic         req_credit,

  input  logic         hrd_valid,
  input  logic         hrd_kind,
  input  logic [3:0]   hrd_host,
  input  logic [45:3]  hrd_addr,
  input  logic [15:0]  hrd_tag,
  output logic         hrd_credit,

  input  logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_opcode,
  input  logic [31:0]  rsp_host,
  input  logic [47:0]  rsp_tracker,

  output logic         cmt_req,
  input  logic         cmt_grant,
  output logic         cmt_valid,
  output logic         cmt_beat,
  output logic [45:3]  cmt_addr,
  output logic [31:0]  cmt_mask,
  output logic [255:0] cmt_data,

  output logic         snp_req,
  input  logic         snp_grant,
  output logic         snp_valid,
  output logic         snp_opcode,
  output logic [15:0]  snp_hosts,
  output logic [45:3]  snp_addr,
  output logic [5:0]   snp_tracker,

  output logic         cpl_req,
  input  logic         cpl_grant,
  output logic         cpl_valid,
  output logic         cpl_kind,
  output logic [11:0]  cpl_id,
  output logic [15:0]  cpl_tag,

  input  logic         bist_hold,
  output logic         idle,
  output logic         init_done,
  input  logic         init_req,

  input  logic         bist_sel,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bg,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  assign scan_out = '0;

  // reset, already synchronized by the top
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input registers
  logic [7:0] rsp_valid_q;
  logic [7:0] rsp_opcode_q;
  logic [7:0][3:0] rsp_host_q;
  logic [7:0][5:0] rsp_tracker_q;
  logic cmt_grant_q;
  logic snp_grant_q;
  logic cpl_grant_q;
  logic bist_hold_q;
  logic init_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rsp_valid_q <= '0;
      cmt_grant_q <= 1'b0;
      snp_grant_q <= 1'b0;
      cpl_grant_q <= 1'b0;
      bist_hold_q <= 1'b0;
      init_req_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
      cmt_grant_q <= cmt_grant;
      snp_grant_q <= snp_grant;
      cpl_grant_q <= cpl_grant;
      bist_hold_q <= bist_hold;
      init_req_q <= init_req;
    end
  end

  always_ff @(posedge clk) begin
    rsp_opcode_q <= rsp_opcode;
    rsp_host_q <= rsp_host;
    rsp_tracker_q <= rsp_tracker;
  end

  // BIST command bus; the bist mode holds the select register
  logic bist_sel_q;
  logic bist_en_q;
  logic bist_we_q;
  logic [7:0] bist_addr_q;
  logic bist_bg_q;
  logic bist_data_q;
  logic bist_cmp_q;
  logic bist_clear_q;
  logic [10:0] bist_fail;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_sel_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q <= 1'b0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_bg_q <= bist_bg;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  // ingress queues
  logic req_head_valid;
  logic req_head_beat;
  logic [42:0] req_head_line;
  logic [11:0] req_head_rqid;
  logic [15:0] req_head_tag;
  logic [31:0] req_head_mask;
  logic [255:0] req_head_data;
  logic take_req;
  logic take_beat1;
  logic hrd_head_valid;
  logic hrd_head_kind;
  logic [3:0] hrd_head_host;
  logic [42:0] hrd_head_line;
  logic [15:0] hrd_head_tag;
  logic take_hrd;
  logic credit_init;

  bisf_ingress_queue #(
    .WIDTH (360),
    .DEPTH (8)
  ) u_req_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .in_valid    (req_valid),
    .in_data     ({req_beat, req_addr, req_rqid, req_tag, req_mask, req_data}),
    .head_valid  (req_head_valid),
    .head_data   ({req_head_beat, req_head_line, req_head_rqid, req_head_tag, req_head_mask, req_head_data}),
    .pop         (take_req | take_beat1),
    .credit_init (credit_init),
    .credit      (req_credit)
  );

  bisf_ingress_queue #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_hrd_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .in_valid    (hrd_valid),
    .in_data     ({hrd_kind, hrd_host, hrd_addr, hrd_tag}),
    .head_valid  (hrd_head_valid),
    .head_data   ({hrd_head_kind, hrd_head_host, hrd_head_line, hrd_head_tag}),
    .pop         (take_hrd),
    .credit_init (credit_init),
    .credit      (hrd_credit)
  );

  // trackers: write slots 0 to 31, read slots 32 to 39
  logic [39:0] active;
  logic [39:0] retry_ready;
  logic [39:0] update_ready;
  logic [39:0] snoop_ready;
  logic [39:0] waiting;
  logic [39:0] done_ready;
  logic [31:0] stored;
  logic [39:0][42:0] line;
  logic [39:0] tail;
  logic [39:0] held;
  logic [39:0][2:0] way;
  logic [39:0][15:0] pending;
  logic [39:0] snoop_data;
  logic [7:0][3:0] read_host;
  logic [7:0] read_own;
  logic [7:0][15:0] read_tag;
  logic [7:0] evict;
  logic [7:0][34:0] victim_tag;
  logic [7:0][15:0] read_base;
  logic [7:0][15:0] read_kept;
  logic release_any;

  logic write_alloc_valid;
  logic [5:0] write_alloc_index;
  logic read_alloc_valid;
  logic [5:0] read_alloc_index;
  logic [5:0] tracker_limit;

  // events
  logic take_cand;
  logic [5:0] cand_index;
  logic tail_set_valid;
  logic [39:0] tail_clear;
  logic record_valid;
  logic [5:0] record_index;
  logic record_pred_valid;
  logic [5:0] record_pred;
  logic record_victim_valid;
  logic [2:0] record_victim;
  logic decide_valid;
  logic [5:0] decide_index;
  logic decide_wait;
  logic decide_set_wait;
  logic decide_snoop;
  logic decide_update;
  logic decide_hold;
  logic [2:0] decide_way;
  logic [15:0] decide_pending;
  logic decide_data;
  logic decide_evict;
  logic [34:0] decide_victim_tag;
  logic [15:0] decide_base;
  logic update_done_valid;
  logic [39:0][15:0] rsp_clear;
  logic [7:0][15:0] rsp_kept;
  logic snoop_sent_valid;
  logic [5:0] snoop_sent_index;
  logic [39:0] pick;
  logic beat1_valid;
  logic [5:0] beat1_index;
  logic [39:0] free;
  logic commit_free_valid;
  logic [5:0] commit_free_index;
  logic completion_free_valid;
  logic [5:0] completion_free_index;
  logic [5:0] l1_index;
  logic [42:0] l1_line;
  logic [7:0] l1_set;

  // write slots leave the read fields open
  /* verilator lint_off PINCONNECTEMPTY */
  bisf_tracker_table #(
    .SLOTS (32),
    .COUNT (TRACKERS),
    .BASE  (0),
    .READ  (1'b0)
  ) u_write_trackers (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .limit               (tracker_limit),
    .alloc_valid         (write_alloc_valid),
    .alloc_index         (write_alloc_index),
    .alloc_take          (take_req),
    .fill_line           (l1_line),
    .alloc_host          (4'd0),
    .alloc_own           (1'b0),
    .alloc_tag           (16'd0),
    .pass_valid          (take_cand),
    .pass_index          (cand_index),
    .tail_set_valid      (tail_set_valid),
    .tail_set_index      (l1_index),
    .tail_clear          (tail_clear),
    .record_valid        (record_valid),
    .record_index        (record_index),
    .record_pred_valid   (record_pred_valid),
    .record_pred         (record_pred),
    .record_victim_valid (record_victim_valid),
    .record_victim       (record_victim),
    .decide_valid        (decide_valid),
    .decide_index        (decide_index),
    .decide_wait         (decide_wait),
    .decide_set_wait     (decide_set_wait),
    .decide_snoop        (decide_snoop),
    .decide_update       (decide_update),
    .decide_hold         (decide_hold),
    .decide_way          (decide_way),
    .decide_pending      (decide_pending),
    .decide_data         (decide_data),
    .decide_evict        (decide_evict),
    .decide_victim_tag   (decide_victim_tag),
    .decide_base         (decide_base),
    .update_done_valid   (update_done_valid),
    .update_done_index   (l1_index),
    .release_any         (release_any),
    .free_write_valid    (commit_free_valid),
    .free_write_index    (commit_free_index),
    .free_read_valid     (completion_free_valid),
    .free_read_index     (completion_free_index),
    .evict_all           (evict),
    .rsp_clear           (rsp_clear),
    .rsp_kept            (rsp_kept),
    .snoop_sent_valid    (snoop_sent_valid),
    .snoop_sent_index    (snoop_sent_index),
    .pick                (pick),
    .beat1_valid         (beat1_valid),
    .beat1_index         (beat1_index),
    .free                (free),
    .active              (active[31:0]),
    .retry_ready         (retry_ready[31:0]),
    .update_ready        (update_ready[31:0]),
    .snoop_ready         (snoop_ready[31:0]),
    .waiting             (waiting[31:0]),
    .done_ready          (done_ready[31:0]),
    .stored              (stored),
    .line                (line[31:0]),
    .tail                (tail[31:0]),
    .held                (held[31:0]),
    .way                 (way[31:0]),
    .pending             (pending[31:0]),
    .snoop_data          (snoop_data[31:0]),
    .host                (),
    .own                 (),
    .tag                 (),
    .evict               (),
    .victim_tag          (),
    .base                (),
    .kept                ()
  );

  // read slots have no second beat
  bisf_tracker_table #(
    .SLOTS (8),
    .COUNT (8),
    .BASE  (32),
    .READ  (1'b1)
  ) u_read_trackers (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .limit               (6'd8),
    .alloc_valid         (read_alloc_valid),
    .alloc_index         (read_alloc_index),
    .alloc_take          (take_hrd),
    .fill_line           (l1_line),
    .alloc_host          (hrd_head_host),
    .alloc_own           (hrd_head_kind),
    .alloc_tag           (hrd_head_tag),
    .pass_valid          (take_cand),
    .pass_index          (cand_index),
    .tail_set_valid      (tail_set_valid),
    .tail_set_index      (l1_index),
    .tail_clear          (tail_clear),
    .record_valid        (record_valid),
    .record_index        (record_index),
    .record_pred_valid   (record_pred_valid),
    .record_pred         (record_pred),
    .record_victim_valid (record_victim_valid),
    .record_victim       (record_victim),
    .decide_valid        (decide_valid),
    .decide_index        (decide_index),
    .decide_wait         (decide_wait),
    .decide_set_wait     (decide_set_wait),
    .decide_snoop        (decide_snoop),
    .decide_update       (decide_update),
    .decide_hold         (decide_hold),
    .decide_way          (decide_way),
    .decide_pending      (decide_pending),
    .decide_data         (decide_data),
    .decide_evict        (decide_evict),
    .decide_victim_tag   (decide_victim_tag),
    .decide_base         (decide_base),
    .update_done_valid   (update_done_valid),
    .update_done_index   (l1_index),
    .release_any         (release_any),
    .free_write_valid    (commit_free_valid),
    .free_write_index    (commit_free_index),
    .free_read_valid     (completion_free_valid),
    .free_read_index     (completion_free_index),
    .evict_all           (evict),
    .rsp_clear           (rsp_clear),
    .rsp_kept            (rsp_kept),
    .snoop_sent_valid    (snoop_sent_valid),
    .snoop_sent_index    (snoop_sent_index),
    .pick                (pick),
    .beat1_valid         (1'b0),
    .beat1_index         (6'd0),
    .free                (free),
    .active              (active[39:32]),
    .retry_ready         (retry_ready[39:32]),
    .update_ready        (update_ready[39:32]),
    .snoop_ready         (snoop_ready[39:32]),
    .waiting             (waiting[39:32]),
    .done_ready          (done_ready[39:32]),
    .stored              (),
    .line                (line[39:32]),
    .tail                (tail[39:32]),
    .held                (held[39:32]),
    .way                 (way[39:32]),
    .pending             (pending[39:32]),
    .snoop_data          (snoop_data[39:32]),
    .host                (read_host),
    .own                 (read_own),
    .tag                 (read_tag),
    .evict               (evict),
    .victim_tag          (victim_tag),
    .base                (read_base),
    .kept                (read_kept)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // same-line, victim and held-way compares
  logic l1_first;
  logic [39:0] l1_pred;
  logic [7:0] l1_victim;
  logic [7:0] l2_set;
  logic [7:0] l2_held;

  bisf_line_match u_line_match (
    .line       (line),
    .active     (active),
    .tail       (tail),
    .held       (held),
    .way        (way),
    .evict      (evict),
    .victim_tag (victim_tag),
    .l1_first   (l1_first),
    .l1_index   (l1_index),
    .l1_line    (l1_line),
    .l1_pred    (l1_pred),
    .l1_victim  (l1_victim),
    .l2_set     (l2_set),
    .l2_held    (l2_held)
  );

  // retries and updates waiting for l0
  logic cand_pick_valid;
  logic [5:0] cand_pick_index;
  logic cand_valid;
  logic cand_update;
  logic [42:0] cand_line;
  logic [2:0] cand_way;
  logic [52:0] cand_word;
  logic cand_dec;

  bisf_candidate u_candidate (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .update_ready (update_ready),
    .retry_ready  (retry_ready),
    .line         (line),
    .way          (way),
    .read_host    (read_host),
    .read_own     (read_own),
    .read_base    (read_base),
    .read_kept    (read_kept),
    .pick_valid   (cand_pick_valid),
    .pick_index   (cand_pick_index),
    .cand_valid   (cand_valid),
    .cand_index   (cand_index),
    .cand_update  (cand_update),
    .cand_line    (cand_line),
    .cand_way     (cand_way),
    .cand_word    (cand_word),
    .cand_dec     (cand_dec),
    .take         (take_cand)
  );

  // snoop filter pipeline
  logic init_busy;
  logic [7:0] init_addr;
  logic filter_ready;
  logic payload_busy;
  logic payload_write;
  logic payload_beat;
  logic [4:0] payload_slot;
  logic [255:0] payload_data;
  logic [45:0] payload_meta;
  logic fix;
  logic block;
  logic l3_valid;
  logic [7:0] l3_set;
  logic write_valid;
  logic [7:0] write_set;
  logic l1_fire;
  logic l1_lookup;
  logic [2:0] l1_way;
  logic [52:0] l1_word;
  logic l1_dec;
  logic l2_valid;
  logic l2_read;
  logic [5:0] l2_index;
  logic [34:0] l2_tag;
  logic [39:0] l2_pred;
  logic [7:0] l2_victim;
  logic pipe_busy;

  bisf_sf_pipe u_sf_pipe (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .bist_hold         (bist_hold_q),
    .init_busy         (init_busy),
    .cand_valid        (cand_valid),
    .cand_index        (cand_index),
    .cand_update       (cand_update),
    .cand_line         (cand_line),
    .cand_way          (cand_way),
    .cand_word         (cand_word),
    .cand_dec          (cand_dec),
    .take_cand         (take_cand),
    .hrd_valid         (hrd_head_valid),
    .hrd_line          (hrd_head_line),
    .read_alloc_valid  (read_alloc_valid),
    .read_alloc_index  (read_alloc_index),
    .take_hrd          (take_hrd),
    .req_valid         (req_head_valid),
    .req_beat          (req_head_beat),
    .req_line          (req_head_line),
    .req_rqid          (req_head_rqid),
    .req_tag           (req_head_tag),
    .req_mask          (req_head_mask),
    .req_data          (req_head_data),
    .write_alloc_valid (write_alloc_valid),
    .write_alloc_index (write_alloc_index),
    .take_req          (take_req),
    .take_beat1        (take_beat1),
    .payload_busy      (payload_busy),
    .payload_write     (payload_write),
    .payload_beat      (payload_beat),
    .payload_slot      (payload_slot),
    .payload_data      (payload_data),
    .payload_meta      (payload_meta),
    .beat1_valid       (beat1_valid),
    .beat1_index       (beat1_index),
    .fix               (fix),
    .block             (block),
    .l3_valid          (l3_valid),
    .l3_set            (l3_set),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .l1_fire           (l1_fire),
    .l1_lookup         (l1_lookup),
    .l1_first          (l1_first),
    .l1_index          (l1_index),
    .l1_line           (l1_line),
    .l1_set            (l1_set),
    .l1_way            (l1_way),
    .l1_word           (l1_word),
    .l1_dec            (l1_dec),
    .l1_pred           (l1_pred),
    .l1_victim         (l1_victim),
    .tail_set_valid    (tail_set_valid),
    .tail_clear        (tail_clear),
    .update_done_valid (update_done_valid),
    .l2_valid          (l2_valid),
    .l2_read           (l2_read),
    .l2_index          (l2_index),
    .l2_tag            (l2_tag),
    .l2_set            (l2_set),
    .l2_pred           (l2_pred),
    .l2_victim         (l2_victim),
    .busy              (pipe_busy)
  );

  logic [7:0] way_ce;
  logic [7:0] way_we;
  logic [7:0][7:0] way_addr;
  logic [7:0][63:0] way_wdata;
  logic [7:0][63:0] way_rdata;
  logic commit_now;
  logic [2:0] write_primary_way;
  logic [52:0] write_primary_word;
  logic write_second_valid;
  logic [2:0] write_second_way;
  logic [52:0] write_second_word;
  logic [1:0] write_inc;
  logic [3:0] ecc_single;
  logic [3:0] ecc_double;
  logic decide_busy;

  bisf_sf_decide u_sf_decide (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .l2_valid            (l2_valid),
    .l2_read             (l2_read),
    .l2_index            (l2_index),
    .l2_tag              (l2_tag),
    .l2_set              (l2_set),
    .l2_pred             (l2_pred),
    .l2_victim           (l2_victim),
    .rdata               (way_rdata),
    .l2_held             (l2_held),
    .active_all          (active),
    .free_all            (free),
    .evict_all           (evict),
    .release_any         (release_any),
    .record_valid        (record_valid),
    .record_index        (record_index),
    .record_pred_valid   (record_pred_valid),
    .record_pred         (record_pred),
    .record_victim_valid (record_victim_valid),
    .record_victim       (record_victim),
    .read_host           (read_host),
    .read_own            (read_own),
    .write_stored        (stored),
    .decide_valid        (decide_valid),
    .decide_index        (decide_index),
    .decide_wait         (decide_wait),
    .decide_set_wait     (decide_set_wait),
    .decide_snoop        (decide_snoop),
    .decide_update       (decide_update),
    .decide_hold         (decide_hold),
    .decide_way          (decide_way),
    .decide_pending      (decide_pending),
    .decide_data         (decide_data),
    .decide_evict        (decide_evict),
    .decide_victim_tag   (decide_victim_tag),
    .decide_base         (decide_base),
    .commit_now          (commit_now),
    .fix                 (fix),
    .block               (block),
    .l3_valid            (l3_valid),
    .l3_set              (l3_set),
    .write_valid         (write_valid),
    .write_set           (write_set),
    .write_primary_way   (write_primary_way),
    .write_primary_word  (write_primary_word),
    .write_second_valid  (write_second_valid),
    .write_second_way    (write_second_way),
    .write_second_word   (write_second_word),
    .write_inc           (write_inc),
    .ecc_single          (ecc_single),
    .ecc_double          (ecc_double),
    .busy                (decide_busy)
  );

  // way SRAM ports
  logic inject_armed;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic inject_both;
  logic inject_done;
  logic write_fire;

  bisf_way_port u_way_port (
    .init_busy          (init_busy),
    .init_addr          (init_addr),
    .l1_fire            (l1_fire),
    .l1_lookup          (l1_lookup),
    .l1_set             (l1_set),
    .l1_way             (l1_way),
    .l1_word            (l1_word),
    .fix                (fix),
    .write_valid        (write_valid),
    .write_set          (write_set),
    .write_primary_way  (write_primary_way),
    .write_primary_word (write_primary_word),
    .write_second_valid (write_second_valid),
    .write_second_way   (write_second_way),
    .write_second_word  (write_second_word),
    .inject_armed       (inject_armed),
    .inject_first       (inject_first),
    .inject_second      (inject_second),
    .inject_both        (inject_both),
    .inject_done        (inject_done),
    .ce                 (way_ce),
    .we                 (way_we),
    .addr               (way_addr),
    .wdata              (way_wdata)
  );

  assign write_fire = write_valid & ~fix;

  // BIRsp collection and BISnp issue
  logic snoop_pick_valid;
  logic [5:0] snoop_pick_index;
  logic [3:0] protocol_errors;
  logic [42:0] snp_line;

  bisf_snoop u_snoop (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .rsp_valid   (rsp_valid_q),
    .rsp_opcode  (rsp_opcode_q),
    .rsp_host    (rsp_host_q),
    .rsp_tracker (rsp_tracker_q),
    .waiting     (waiting),
    .pending     (pending),
    .snoop_data  (snoop_data),
    .snoop_ready (snoop_ready),
    .line        (line),
    .evict       (evict),
    .victim_tag  (victim_tag),
    .rsp_clear   (rsp_clear),
    .rsp_kept    (rsp_kept),
    .error_count (protocol_errors),
    .pick_valid  (snoop_pick_valid),
    .pick_index  (snoop_pick_index),
    .sent_valid  (snoop_sent_valid),
    .sent_index  (snoop_sent_index),
    .grant       (snp_grant),
    .grant_q     (snp_grant_q),
    .snp_req     (snp_req),
    .snp_valid   (snp_valid),
    .snp_opcode  (snp_opcode),
    .snp_hosts   (snp_hosts),
    .snp_addr    (snp_line),
    .snp_tracker (snp_tracker)
  );

  assign snp_addr = snp_line;

  // commits, payload and tracker SRAM ports
  logic commit_pick_valid;
  logic [5:0] commit_pick_index;
  logic [42:0] cmt_line;
  logic payload_ce;
  logic payload_we;
  logic [5:0] payload_addr;
  logic [255:0] payload_wdata;
  logic [255:0] payload_rdata;
  logic tracker0_ce;
  logic tracker0_we;
  logic [4:0] tracker0_addr;
  logic [45:0] tracker0_wdata;
  logic [45:0] tracker0_rdata;
  logic tracker1_ce;
  logic tracker1_we;
  logic [4:0] tracker1_addr;
  logic [45:0] tracker1_wdata;
  logic [45:0] tracker1_rdata;
  logic [2:0] done_count;
  logic done_push;
  logic [11:0] done_id;
  logic [15:0] done_tag;
  logic commit_busy;

  bisf_commit u_commit (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .ready          (done_ready[31:0]),
    .commit_now     (commit_now),
    .line           (line[31:0]),
    .pick_valid     (commit_pick_valid),
    .pick_index     (commit_pick_index),
    .free_valid     (commit_free_valid),
    .free_index     (commit_free_index),
    .grant          (cmt_grant),
    .grant_q        (cmt_grant_q),
    .cmt_req        (cmt_req),
    .cmt_valid      (cmt_valid),
    .cmt_beat       (cmt_beat),
    .cmt_addr       (cmt_line),
    .cmt_mask       (cmt_mask),
    .cmt_data       (cmt_data),
    .payload_write  (payload_write),
    .payload_beat   (payload_beat),
    .payload_slot   (payload_slot),
    .payload_data   (payload_data),
    .payload_meta   (payload_meta),
    .payload_busy   (payload_busy),
    .payload_ce     (payload_ce),
    .payload_we     (payload_we),
    .payload_addr   (payload_addr),
    .payload_wdata  (payload_wdata),
    .payload_rdata  (payload_rdata),
    .tracker0_ce    (tracker0_ce),
    .tracker0_we    (tracker0_we),
    .tracker0_addr  (tracker0_addr),
    .tracker0_wdata (tracker0_wdata),
    .tracker0_rdata (tracker0_rdata),
    .tracker1_ce    (tracker1_ce),
    .tracker1_we    (tracker1_we),
    .tracker1_addr  (tracker1_addr),
    .tracker1_wdata (tracker1_wdata),
    .tracker1_rdata (tracker1_rdata),
    .done_count     (done_count),
    .done_push      (done_push),
    .done_id        (done_id),
    .done_tag       (done_tag),
    .busy           (commit_busy)
  );

  assign cmt_addr = cmt_line;

  // completions
  logic completion_pick_valid;
  logic [5:0] completion_pick_index;
  logic completion_busy;

  bisf_completion u_completion (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .done_push  (done_push),
    .done_id    (done_id),
    .done_tag   (done_tag),
    .done_count (done_count),
    .read_ready (done_ready[39:32]),
    .read_host  (read_host),
    .read_tag   (read_tag),
    .pick_valid (completion_pick_valid),
    .pick_index (completion_pick_index),
    .free_valid (completion_free_valid),
    .free_index (completion_free_index),
    .grant      (cpl_grant),
    .grant_q    (cpl_grant_q),
    .cpl_req    (cpl_req),
    .cpl_valid  (cpl_valid),
    .cpl_kind   (cpl_kind),
    .cpl_id     (cpl_id),
    .cpl_tag    (cpl_tag),
    .busy       (completion_busy)
  );

  // a freed tracker releases its hold
  assign release_any = |(free & held);

  // picks and frees, one-hot over the tracker index
  always_comb begin
    pick = '0;
    free = '0;
    for (int t = 0; t < 40; t++) begin
      pick[t] = (cand_pick_valid & (cand_pick_index == 6'(t)))
              | (snoop_pick_valid & (snoop_pick_index == 6'(t)))
              | (commit_pick_valid & (commit_pick_index == 6'(t)))
              | (completion_pick_valid & (completion_pick_index == 6'(t)));
      free[t] = (commit_free_valid & (commit_free_index == 6'(t)))
              | (completion_free_valid & (completion_free_index == 6'(t)));
    end
  end

  // filter initialization, and the credits after the first one
  bisf_filter_init u_filter_init (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .init_req    (init_req_q),
    .busy        (init_busy),
    .addr        (init_addr),
    .done        (filter_ready),
    .credit_init (credit_init)
  );

  // status; trackers are counted as they are taken and freed
  logic [11:0] valid_count;
  logic [5:0] active_count;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      active_count <= '0;
      idle <= 1'b0;
      init_done <= 1'b0;
    end else begin
      active_count <= active_count + 6'(take_req | take_hrd) - 6'(commit_free_valid) - 6'(completion_free_valid);
      idle <= filter_ready & (active == '0) & ~pipe_busy & ~decide_busy & ~cand_valid
            & ~commit_busy & ~completion_busy & (valid_count == '0);
      init_done <= filter_ready;
    end
  end

  // registers behind the ring node
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic reg_error;

  bisf_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n_q),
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

  bisf_slice_regs #(
    .TRACKERS (TRACKERS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .init_busy       (init_busy),
    .init_done       (init_done),
    .idle            (idle),
    .bist_hold       (bist_hold_q),
    .active_count    (active_count),
    .valid_inc       (write_fire ? write_inc : 2'd0),
    .valid_dec       (l1_fire & ~l1_lookup & l1_dec),
    .ecc_single      (ecc_single),
    .ecc_double      (ecc_double),
    .protocol_errors (protocol_errors),
    .bist_fail       (bist_fail),
    .inject_done     (inject_done),
    .inject_armed    (inject_armed),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_both     (inject_both),
    .tracker_limit   (tracker_limit),
    .valid_count     (valid_count)
  );

  // SRAMs, each behind its BIST collar

  bisf_sram_way u_way_0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[0]),
    .we         (way_we[0]),
    .addr       (way_addr[0]),
    .wdata      (way_wdata[0]),
    .rdata      (way_rdata[0]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[0])
  );

  bisf_sram_way u_way_1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[1]),
    .we         (way_we[1]),
    .addr       (way_addr[1]),
    .wdata      (way_wdata[1]),
    .rdata      (way_rdata[1]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[1])
  );

  bisf_sram_way u_way_2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[2]),
    .we         (way_we[2]),
    .addr       (way_addr[2]),
    .wdata      (way_wdata[2]),
    .rdata      (way_rdata[2]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[2])
  );

  bisf_sram_way u_way_3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[3]),
    .we         (way_we[3]),
    .addr       (way_addr[3]),
    .wdata      (way_wdata[3]),
    .rdata      (way_rdata[3]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[3])
  );

  bisf_sram_way u_way_4 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[4]),
    .we         (way_we[4]),
    .addr       (way_addr[4]),
    .wdata      (way_wdata[4]),
    .rdata      (way_rdata[4]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[4])
  );

  bisf_sram_way u_way_5 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[5]),
    .we         (way_we[5]),
    .addr       (way_addr[5]),
    .wdata      (way_wdata[5]),
    .rdata      (way_rdata[5]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[5])
  );

  bisf_sram_way u_way_6 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[6]),
    .we         (way_we[6]),
    .addr       (way_addr[6]),
    .wdata      (way_wdata[6]),
    .rdata      (way_rdata[6]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[6])
  );

  bisf_sram_way u_way_7 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (way_ce[7]),
    .we         (way_we[7]),
    .addr       (way_addr[7]),
    .wdata      (way_wdata[7]),
    .rdata      (way_rdata[7]),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[7])
  );

  bisf_sram_payload u_payload (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (payload_ce),
    .we         (payload_we),
    .addr       (payload_addr),
    .wdata      (payload_wdata),
    .rdata      (payload_rdata),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[8])
  );

  bisf_sram_tracker u_tracker_0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (tracker0_ce),
    .we         (tracker0_we),
    .addr       (tracker0_addr),
    .wdata      (tracker0_wdata),
    .rdata      (tracker0_rdata),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[9])
  );

  bisf_sram_tracker u_tracker_1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (tracker1_ce),
    .we         (tracker1_we),
    .addr       (tracker1_addr),
    .wdata      (tracker1_wdata),
    .rdata      (tracker1_rdata),
    .bist_sel   (bist_sel_q),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[10])
  );

endmodule
