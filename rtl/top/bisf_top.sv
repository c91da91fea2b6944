module bisf_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         wreq_valid,
  input  logic         wreq_beat,
  input  logic [45:0]  wreq_addr,
  input  logic [11:0]  wreq_rqid,
  input  logic [15:0]  wreq_tag,
  input  logic [31:0]  wreq_mask,
  input  logic [255:0] wreq_data,
  output logic         wreq_credit,
  output logic         cmt_valid,
  output logic         cmt_beat,
  output logic [45:0]  cmt_addr,
  output logic [31:0]  cmt_mask,
  output logic [255:0] cmt_data,
  input  logic         cmt_credit,
  output logic         bisnp_valid,
  output logic         bisnp_opcode,
  output logic [15:0]  bisnp_hosts,
  output logic [45:0]  bisnp_addr,
  output logic [10:0]  bisnp_bitag,
  input  logic         bisnp_credit,
  input  logic [7:0]   birsp_valid,
  input  logic [7:0]   birsp_opcode,
  input  logic [31:0]  birsp_host,
  input  logic [87:0]  birsp_bitag,
  output logic [7:0]   birsp_credit,
  input  logic         hrd_valid,
  input  logic         hrd_kind,
  input  logic [3:0]   hrd_host,
  input  logic [45:0]  hrd_addr,
  input  logic [15:0]  hrd_tag,
  output logic         hrd_credit,
  output logic [1:0]   cpl_valid,
  output logic [1:0]   cpl_kind,
  output logic [23:0]  cpl_id,
  output logic [31:0]  cpl_tag,
  input  logic [1:0]   cpl_credit,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  logic               core_rst_n;
  logic               core_port_n;
  logic               ring_top_rst_n;
  logic               ring_port_n;
  logic               slice_rst_n;
  logic               slice_ring_rst_n;
  logic [1:0]         epoch;

  logic               wreq_valid_q;
  logic               wreq_beat_q;
  logic [45:0]        wreq_addr_q;
  logic [11:0]        wreq_rqid_q;
  logic [15:0]        wreq_tag_q;
  logic [31:0]        wreq_mask_q;
  logic [255:0]       wreq_data_q;

  logic [7:0]         slice_req_valid;
  logic [359:0]       slice_req_bus;
  logic               slice_req_beat;
  logic [45:3]        slice_req_addr;
  logic [11:0]        slice_req_rqid;
  logic [15:0]        slice_req_tag;
  logic [31:0]        slice_req_mask;
  logic [255:0]       slice_req_data;
  logic [7:0]         slice_req_credit;

  logic [7:0]         slice_hrd_valid;
  logic [63:0]        slice_hrd_bus;
  logic               slice_hrd_kind;
  logic [3:0]         slice_hrd_host;
  logic [45:3]        slice_hrd_addr;
  logic [15:0]        slice_hrd_tag;
  logic [7:0]         slice_hrd_credit;

  logic [7:0][7:0]    slice_rsp_valid;
  logic [7:0]         slice_rsp_opcode;
  logic [31:0]        slice_rsp_host;
  logic [47:0]        slice_rsp_tracker;
  logic [15:0]        stale_responses;

  logic [7:0]         slice_cmt_req;
  logic [7:0]         slice_cmt_grant;
  logic [7:0]         slice_cmt_valid;
  logic [7:0]         slice_cmt_beat;
  logic [7:0][45:3]   slice_cmt_addr;
  logic [7:0][31:0]   slice_cmt_mask;
  logic [7:0][255:0]  slice_cmt_data;

  logic [7:0]         slice_snp_req;
  logic [7:0]         slice_snp_grant;
  logic [7:0]         slice_snp_valid;
  logic [7:0]         slice_snp_opcode;
  logic [7:0][15:0]   slice_snp_hosts;
  logic [7:0][45:3]   slice_snp_addr;
  logic [7:0][5:0]    slice_snp_tracker;

  logic [7:0]         slice_cpl_req;
  logic [7:0]         slice_cpl_grant;
  logic [7:0]         slice_cpl_valid;
  logic [7:0]         slice_cpl_kind;
  logic [7:0][11:0]   slice_cpl_id;
  logic [7:0][15:0]   slice_cpl_tag;

  logic [7:0]         slice_idle;
  logic [7:0]         slice_init_done;
  logic [7:0]         idle;
  logic [7:0]         init_done;

  logic               bist_start;
  logic               bist_running;
  logic               bist_done;
  logic               bist_refused;
  logic [15:0]        bist_cycles;
  logic               bist_hold;
  logic               init_req;
  logic               bist_sel;
  logic               bist_en;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_bg;
  logic               bist_data;
  logic               bist_cmp;
  logic               bist_clear;

  logic               write_credit;
  logic               read_credit;
  logic [7:0]         response_credit;
  logic               ring_end_valid;

  logic [8:0]         ring_link_valid;
  logic [8:0][15:0]   ring_link_data;

  // chain k of slice 7 ends here until the top's segments are stitched in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0]    slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets and epoch
  bisf_top_reset u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .core_port_n      (core_port_n),
    .ring_top_rst_n   (ring_top_rst_n),
    .ring_port_n      (ring_port_n),
    .slice_rst_n      (slice_rst_n),
    .slice_ring_rst_n (slice_ring_rst_n)
  );

  bisf_top_epoch u_epoch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .epoch      (epoch)
  );

  // write request port register, so that no logic follows the input budget
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wreq_valid_q <= 1'b0;
    end else begin
      wreq_valid_q <= wreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    wreq_beat_q <= wreq_beat;
    wreq_addr_q <= wreq_addr;
    wreq_rqid_q <= wreq_rqid;
    wreq_tag_q  <= wreq_tag;
    wreq_mask_q <= wreq_mask;
    wreq_data_q <= wreq_data;
  end

  // write request ingress
  bisf_top_ingress #(
    .DEPTH         (8),
    .WIDTH         (360),
    .SLICE_CREDITS (8)
  ) u_write_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (wreq_valid_q),
    .in_head      (!wreq_beat_q),
    .in_addr      (wreq_addr_q),
    .in_data      ({wreq_beat_q, wreq_addr_q[45:3], wreq_rqid_q, wreq_tag_q, wreq_mask_q, wreq_data_q}),
    .in_credit    (write_credit),
    .slice_credit (slice_req_credit),
    .out_valid    (slice_req_valid),
    .out_data     (slice_req_bus)
  );

  assign {slice_req_beat, slice_req_addr, slice_req_rqid, slice_req_tag, slice_req_mask, slice_req_data} = slice_req_bus;

  // host read ingress
  bisf_top_ingress #(
    .DEPTH         (4),
    .WIDTH         (64),
    .SLICE_CREDITS (4)
  ) u_read_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (hrd_valid),
    .in_head      (1'b1),
    .in_addr      (hrd_addr),
    .in_data      ({hrd_kind, hrd_host, hrd_addr[45:3], hrd_tag}),
    .in_credit    (read_credit),
    .slice_credit (slice_hrd_credit),
    .out_valid    (slice_hrd_valid),
    .out_data     (slice_hrd_bus)
  );

  assign {slice_hrd_kind, slice_hrd_host, slice_hrd_addr, slice_hrd_tag} = slice_hrd_bus;

  // BIRsp routing
  bisf_top_response u_response (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .epoch           (epoch),
    .birsp_valid     (birsp_valid),
    .birsp_opcode    (birsp_opcode),
    .birsp_host      (birsp_host),
    .birsp_bitag     (birsp_bitag),
    .birsp_credit    (response_credit),
    .rsp_valid       (slice_rsp_valid),
    .rsp_opcode      (slice_rsp_opcode),
    .rsp_host        (slice_rsp_host),
    .rsp_tracker     (slice_rsp_tracker),
    .stale_responses (stale_responses)
  );

  // commit egress
  bisf_top_commit u_commit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmt_req     (slice_cmt_req),
    .cmt_grant   (slice_cmt_grant),
    .slice_valid (slice_cmt_valid),
    .slice_beat  (slice_cmt_beat),
    .slice_addr  (slice_cmt_addr),
    .slice_mask  (slice_cmt_mask),
    .slice_data  (slice_cmt_data),
    .cmt_credit  (cmt_credit),
    .cmt_valid   (cmt_valid),
    .cmt_beat    (cmt_beat),
    .cmt_addr    (cmt_addr),
    .cmt_mask    (cmt_mask),
    .cmt_data    (cmt_data)
  );

  // BISnp egress
  bisf_top_snoop u_snoop (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .epoch        (epoch),
    .snp_req      (slice_snp_req),
    .snp_grant    (slice_snp_grant),
    .snp_valid    (slice_snp_valid),
    .snp_opcode   (slice_snp_opcode),
    .snp_hosts    (slice_snp_hosts),
    .snp_addr     (slice_snp_addr),
    .snp_tracker  (slice_snp_tracker),
    .bisnp_credit (bisnp_credit),
    .bisnp_valid  (bisnp_valid),
    .bisnp_opcode (bisnp_opcode),
    .bisnp_hosts  (bisnp_hosts),
    .bisnp_addr   (bisnp_addr),
    .bisnp_bitag  (bisnp_bitag)
  );

  // completion lanes, north row on lane 0, south row on lane 1
  bisf_top_completion u_completion_north (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cpl_req     (slice_cpl_req[3:0]),
    .cpl_grant   (slice_cpl_grant[3:0]),
    .cpl_valid   (slice_cpl_valid[3:0]),
    .cpl_kind    (slice_cpl_kind[3:0]),
    .cpl_id      (slice_cpl_id[3:0]),
    .cpl_tag     (slice_cpl_tag[3:0]),
    .lane_credit (cpl_credit[0]),
    .lane_valid  (cpl_valid[0]),
    .lane_kind   (cpl_kind[0]),
    .lane_id     (cpl_id[11:0]),
    .lane_tag    (cpl_tag[15:0])
  );

  bisf_top_completion u_completion_south (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cpl_req     (slice_cpl_req[7:4]),
    .cpl_grant   (slice_cpl_grant[7:4]),
    .cpl_valid   (slice_cpl_valid[7:4]),
    .cpl_kind    (slice_cpl_kind[7:4]),
    .cpl_id      (slice_cpl_id[7:4]),
    .cpl_tag     (slice_cpl_tag[7:4]),
    .lane_credit (cpl_credit[1]),
    .lane_valid  (cpl_valid[1]),
    .lane_kind   (cpl_kind[1]),
    .lane_id     (cpl_id[23:12]),
    .lane_tag    (cpl_tag[31:16])
  );

  // memory BIST
  bisf_top_bist u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .slice_idle      (slice_idle),
    .slice_init_done (slice_init_done),
    .idle            (idle),
    .init_done       (init_done),
    .running         (bist_running),
    .done            (bist_done),
    .refused         (bist_refused),
    .cycles          (bist_cycles),
    .bist_hold       (bist_hold),
    .init_req        (init_req),
    .bist_sel        (bist_sel),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear)
  );

  // register ring: top node, slices 0 to 7, end stage
  bisf_top_regs u_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_top_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_link_valid[0]),
    .ring_out_data   (ring_link_data[0]),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_cycles     (bist_cycles),
    .stale_responses (stale_responses),
    .epoch           (epoch),
    .init_done       (init_done),
    .idle            (idle)
  );

  bisf_top_ring_end u_ring_end (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_top_rst_n),
    .in_valid   (ring_link_valid[8]),
    .in_data    (ring_link_data[8]),
    .out_valid  (ring_end_valid),
    .out_data   (ring_out_data)
  );

  // no credit and no ring flit leaves once a reset pin is asserted
  assign wreq_credit    = write_credit && core_port_n;
  assign hrd_credit     = read_credit && core_port_n;
  assign birsp_credit   = response_credit & {8{core_port_n}};
  assign ring_out_valid = ring_end_valid && ring_port_n;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // north row, slices 0 to 3 west to east
  bisf_slice u_slice_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0]),
    .req_valid      (slice_req_valid[0]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[0]),
    .hrd_valid      (slice_hrd_valid[0]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[0]),
    .cmt_grant      (slice_cmt_grant[0]),
    .cmt_valid      (slice_cmt_valid[0]),
    .cmt_beat       (slice_cmt_beat[0]),
    .cmt_addr       (slice_cmt_addr[0]),
    .cmt_mask       (slice_cmt_mask[0]),
    .cmt_data       (slice_cmt_data[0]),
    .snp_req        (slice_snp_req[0]),
    .snp_grant      (slice_snp_grant[0]),
    .snp_valid      (slice_snp_valid[0]),
    .snp_opcode     (slice_snp_opcode[0]),
    .snp_hosts      (slice_snp_hosts[0]),
    .snp_addr       (slice_snp_addr[0]),
    .snp_tracker    (slice_snp_tracker[0]),
    .cpl_req        (slice_cpl_req[0]),
    .cpl_grant      (slice_cpl_grant[0]),
    .cpl_valid      (slice_cpl_valid[0]),
    .cpl_kind       (slice_cpl_kind[0]),
    .cpl_id         (slice_cpl_id[0]),
    .cpl_tag        (slice_cpl_tag[0]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[0]),
    .init_done      (slice_init_done[0]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[0]),
    .ring_in_data   (ring_link_data[0]),
    .ring_out_valid (ring_link_valid[1]),
    .ring_out_data  (ring_link_data[1])
  );

  bisf_slice u_slice_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[0]),
    .scan_out       (slice_scan_out[1]),
    .req_valid      (slice_req_valid[1]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[1]),
    .hrd_valid      (slice_hrd_valid[1]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[1]),
    .cmt_grant      (slice_cmt_grant[1]),
    .cmt_valid      (slice_cmt_valid[1]),
    .cmt_beat       (slice_cmt_beat[1]),
    .cmt_addr       (slice_cmt_addr[1]),
    .cmt_mask       (slice_cmt_mask[1]),
    .cmt_data       (slice_cmt_data[1]),
    .snp_req        (slice_snp_req[1]),
    .snp_grant      (slice_snp_grant[1]),
    .snp_valid      (slice_snp_valid[1]),
    .snp_opcode     (slice_snp_opcode[1]),
    .snp_hosts      (slice_snp_hosts[1]),
    .snp_addr       (slice_snp_addr[1]),
    .snp_tracker    (slice_snp_tracker[1]),
    .cpl_req        (slice_cpl_req[1]),
    .cpl_grant      (slice_cpl_grant[1]),
    .cpl_valid      (slice_cpl_valid[1]),
    .cpl_kind       (slice_cpl_kind[1]),
    .cpl_id         (slice_cpl_id[1]),
    .cpl_tag        (slice_cpl_tag[1]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[1]),
    .init_done      (slice_init_done[1]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[1]),
    .ring_in_data   (ring_link_data[1]),
    .ring_out_valid (ring_link_valid[2]),
    .ring_out_data  (ring_link_data[2])
  );

  bisf_slice u_slice_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[2]),
    .req_valid      (slice_req_valid[2]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[2]),
    .hrd_valid      (slice_hrd_valid[2]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[2]),
    .cmt_grant      (slice_cmt_grant[2]),
    .cmt_valid      (slice_cmt_valid[2]),
    .cmt_beat       (slice_cmt_beat[2]),
    .cmt_addr       (slice_cmt_addr[2]),
    .cmt_mask       (slice_cmt_mask[2]),
    .cmt_data       (slice_cmt_data[2]),
    .snp_req        (slice_snp_req[2]),
    .snp_grant      (slice_snp_grant[2]),
    .snp_valid      (slice_snp_valid[2]),
    .snp_opcode     (slice_snp_opcode[2]),
    .snp_hosts      (slice_snp_hosts[2]),
    .snp_addr       (slice_snp_addr[2]),
    .snp_tracker    (slice_snp_tracker[2]),
    .cpl_req        (slice_cpl_req[2]),
    .cpl_grant      (slice_cpl_grant[2]),
    .cpl_valid      (slice_cpl_valid[2]),
    .cpl_kind       (slice_cpl_kind[2]),
    .cpl_id         (slice_cpl_id[2]),
    .cpl_tag        (slice_cpl_tag[2]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[2]),
    .init_done      (slice_init_done[2]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_in_data   (ring_link_data[2]),
    .ring_out_valid (ring_link_valid[3]),
    .ring_out_data  (ring_link_data[3])
  );

  bisf_slice u_slice_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (slice_scan_out[3]),
    .req_valid      (slice_req_valid[3]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[3]),
    .hrd_valid      (slice_hrd_valid[3]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[3]),
    .cmt_grant      (slice_cmt_grant[3]),
    .cmt_valid      (slice_cmt_valid[3]),
    .cmt_beat       (slice_cmt_beat[3]),
    .cmt_addr       (slice_cmt_addr[3]),
    .cmt_mask       (slice_cmt_mask[3]),
    .cmt_data       (slice_cmt_data[3]),
    .snp_req        (slice_snp_req[3]),
    .snp_grant      (slice_snp_grant[3]),
    .snp_valid      (slice_snp_valid[3]),
    .snp_opcode     (slice_snp_opcode[3]),
    .snp_hosts      (slice_snp_hosts[3]),
    .snp_addr       (slice_snp_addr[3]),
    .snp_tracker    (slice_snp_tracker[3]),
    .cpl_req        (slice_cpl_req[3]),
    .cpl_grant      (slice_cpl_grant[3]),
    .cpl_valid      (slice_cpl_valid[3]),
    .cpl_kind       (slice_cpl_kind[3]),
    .cpl_id         (slice_cpl_id[3]),
    .cpl_tag        (slice_cpl_tag[3]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[3]),
    .init_done      (slice_init_done[3]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[3]),
    .ring_in_data   (ring_link_data[3]),
    .ring_out_valid (ring_link_valid[4]),
    .ring_out_data  (ring_link_data[4])
  );

  // south row, slices 4 to 7 east to west
  bisf_slice u_slice_4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[3]),
    .scan_out       (slice_scan_out[4]),
    .req_valid      (slice_req_valid[4]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[4]),
    .hrd_valid      (slice_hrd_valid[4]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[4]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[4]),
    .cmt_grant      (slice_cmt_grant[4]),
    .cmt_valid      (slice_cmt_valid[4]),
    .cmt_beat       (slice_cmt_beat[4]),
    .cmt_addr       (slice_cmt_addr[4]),
    .cmt_mask       (slice_cmt_mask[4]),
    .cmt_data       (slice_cmt_data[4]),
    .snp_req        (slice_snp_req[4]),
    .snp_grant      (slice_snp_grant[4]),
    .snp_valid      (slice_snp_valid[4]),
    .snp_opcode     (slice_snp_opcode[4]),
    .snp_hosts      (slice_snp_hosts[4]),
    .snp_addr       (slice_snp_addr[4]),
    .snp_tracker    (slice_snp_tracker[4]),
    .cpl_req        (slice_cpl_req[4]),
    .cpl_grant      (slice_cpl_grant[4]),
    .cpl_valid      (slice_cpl_valid[4]),
    .cpl_kind       (slice_cpl_kind[4]),
    .cpl_id         (slice_cpl_id[4]),
    .cpl_tag        (slice_cpl_tag[4]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[4]),
    .init_done      (slice_init_done[4]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[4]),
    .ring_in_data   (ring_link_data[4]),
    .ring_out_valid (ring_link_valid[5]),
    .ring_out_data  (ring_link_data[5])
  );

  bisf_slice u_slice_5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[4]),
    .scan_out       (slice_scan_out[5]),
    .req_valid      (slice_req_valid[5]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[5]),
    .hrd_valid      (slice_hrd_valid[5]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[5]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[5]),
    .cmt_grant      (slice_cmt_grant[5]),
    .cmt_valid      (slice_cmt_valid[5]),
    .cmt_beat       (slice_cmt_beat[5]),
    .cmt_addr       (slice_cmt_addr[5]),
    .cmt_mask       (slice_cmt_mask[5]),
    .cmt_data       (slice_cmt_data[5]),
    .snp_req        (slice_snp_req[5]),
    .snp_grant      (slice_snp_grant[5]),
    .snp_valid      (slice_snp_valid[5]),
    .snp_opcode     (slice_snp_opcode[5]),
    .snp_hosts      (slice_snp_hosts[5]),
    .snp_addr       (slice_snp_addr[5]),
    .snp_tracker    (slice_snp_tracker[5]),
    .cpl_req        (slice_cpl_req[5]),
    .cpl_grant      (slice_cpl_grant[5]),
    .cpl_valid      (slice_cpl_valid[5]),
    .cpl_kind       (slice_cpl_kind[5]),
    .cpl_id         (slice_cpl_id[5]),
    .cpl_tag        (slice_cpl_tag[5]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[5]),
    .init_done      (slice_init_done[5]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[5]),
    .ring_in_data   (ring_link_data[5]),
    .ring_out_valid (ring_link_valid[6]),
    .ring_out_data  (ring_link_data[6])
  );

  bisf_slice u_slice_6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[5]),
    .scan_out       (slice_scan_out[6]),
    .req_valid      (slice_req_valid[6]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[6]),
    .hrd_valid      (slice_hrd_valid[6]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[6]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[6]),
    .cmt_grant      (slice_cmt_grant[6]),
    .cmt_valid      (slice_cmt_valid[6]),
    .cmt_beat       (slice_cmt_beat[6]),
    .cmt_addr       (slice_cmt_addr[6]),
    .cmt_mask       (slice_cmt_mask[6]),
    .cmt_data       (slice_cmt_data[6]),
    .snp_req        (slice_snp_req[6]),
    .snp_grant      (slice_snp_grant[6]),
    .snp_valid      (slice_snp_valid[6]),
    .snp_opcode     (slice_snp_opcode[6]),
    .snp_hosts      (slice_snp_hosts[6]),
    .snp_addr       (slice_snp_addr[6]),
    .snp_tracker    (slice_snp_tracker[6]),
    .cpl_req        (slice_cpl_req[6]),
    .cpl_grant      (slice_cpl_grant[6]),
    .cpl_valid      (slice_cpl_valid[6]),
    .cpl_kind       (slice_cpl_kind[6]),
    .cpl_id         (slice_cpl_id[6]),
    .cpl_tag        (slice_cpl_tag[6]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[6]),
    .init_done      (slice_init_done[6]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[6]),
    .ring_in_data   (ring_link_data[6]),
    .ring_out_valid (ring_link_valid[7]),
    .ring_out_data  (ring_link_data[7])
  );

  bisf_slice u_slice_7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[6]),
    .scan_out       (slice_scan_out[7]),
    .req_valid      (slice_req_valid[7]),
    .req_beat       (slice_req_beat),
    .req_addr       (slice_req_addr),
    .req_rqid       (slice_req_rqid),
    .req_tag        (slice_req_tag),
    .req_mask       (slice_req_mask),
    .req_data       (slice_req_data),
    .req_credit     (slice_req_credit[7]),
    .hrd_valid      (slice_hrd_valid[7]),
    .hrd_kind       (slice_hrd_kind),
    .hrd_host       (slice_hrd_host),
    .hrd_addr       (slice_hrd_addr),
    .hrd_tag        (slice_hrd_tag),
    .hrd_credit     (slice_hrd_credit[7]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_opcode     (slice_rsp_opcode),
    .rsp_host       (slice_rsp_host),
    .rsp_tracker    (slice_rsp_tracker),
    .cmt_req        (slice_cmt_req[7]),
    .cmt_grant      (slice_cmt_grant[7]),
    .cmt_valid      (slice_cmt_valid[7]),
    .cmt_beat       (slice_cmt_beat[7]),
    .cmt_addr       (slice_cmt_addr[7]),
    .cmt_mask       (slice_cmt_mask[7]),
    .cmt_data       (slice_cmt_data[7]),
    .snp_req        (slice_snp_req[7]),
    .snp_grant      (slice_snp_grant[7]),
    .snp_valid      (slice_snp_valid[7]),
    .snp_opcode     (slice_snp_opcode[7]),
    .snp_hosts      (slice_snp_hosts[7]),
    .snp_addr       (slice_snp_addr[7]),
    .snp_tracker    (slice_snp_tracker[7]),
    .cpl_req        (slice_cpl_req[7]),
    .cpl_grant      (slice_cpl_grant[7]),
    .cpl_valid      (slice_cpl_valid[7]),
    .cpl_kind       (slice_cpl_kind[7]),
    .cpl_id         (slice_cpl_id[7]),
    .cpl_tag        (slice_cpl_tag[7]),
    .bist_hold      (bist_hold),
    .idle           (slice_idle[7]),
    .init_done      (slice_init_done[7]),
    .init_req       (init_req),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .ring_in_valid  (ring_link_valid[7]),
    .ring_in_data   (ring_link_data[7]),
    .ring_out_valid (ring_link_valid[8]),
    .ring_out_data  (ring_link_data[8])
  );

endmodule
