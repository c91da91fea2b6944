module bisf_snoop (
  input  logic              clk,
  input  logic              rst_n,

  // BIRsp lanes, registered at the slice input
  input  logic [7:0]        rsp_valid,
  input  logic [7:0]        rsp_opcode,
  input  logic [7:0][3:0]   rsp_host,
  input  logic [7:0][5:0]   rsp_tracker,

  // trackers
  input  logic [39:0]       waiting,
  input  logic [39:0][15:0] pending,
  input  logic [39:0]       snoop_data,
  input  logic [39:0]       snoop_ready,
  input  logic [39:0][42:0] line,
  input  logic [7:0]        evict,
  input  logic [7:0][34:0]  victim_tag,

  output logic [39:0][15:0] rsp_clear,
  output logic [7:0][15:0]  rsp_kept,
  output logic [3:0]        error_count,

  // BISnp issue
  output logic              pick_valid,
  output logic [5:0]        pick_index,
  output logic              sent_valid,
  output logic [5:0]        sent_index,
  input  logic              grant,
  input  logic              grant_q,
  output logic              snp_req,
  output logic              snp_valid,
  output logic              snp_opcode,
  output logic [15:0]       snp_hosts,
  output logic [42:0]       snp_addr,
  output logic [5:0]        snp_tracker
);

  // response lanes: decode the tracker and host of each
  logic [7:0][39:0] lane_tracker;
  logic [7:0][15:0] lane_host;
  logic [7:0] lane_pending;
  logic [7:0] lane_waiting;
  logic [7:0] lane_data;
  logic [7:0] lane_duplicate;
  logic [7:0] lane_taken;
  logic [7:0] lane_error;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [15:0] row;

    assign lane_tracker[i] = rsp_valid[i] ? (40'd1 << rsp_tracker[i]) : 40'd0;
    assign lane_host[i] = 16'd1 << rsp_host[i];
    assign row = (rsp_tracker[i] < 6'd40) ? pending[rsp_tracker[i]] : 16'd0;
    assign lane_pending[i] = row[rsp_host[i]];
    assign lane_waiting[i] = (rsp_tracker[i] < 6'd40) & waiting[rsp_tracker[i]];
    assign lane_data[i] = (rsp_tracker[i] < 6'd40) & snoop_data[rsp_tracker[i]];

    // of two lanes that answer for one host and tracker, the lower is taken
    always_comb begin
      lane_duplicate[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        lane_duplicate[i] = lane_duplicate[i]
          | (rsp_valid[k] & (rsp_tracker[k] == rsp_tracker[i]) & (rsp_host[k] == rsp_host[i]));
      end
    end

    assign lane_taken[i] = rsp_valid[i] & lane_waiting[i] & lane_pending[i] & ~lane_duplicate[i];

    // RspS to a BISnpInv is taken as RspI and still counted
    assign lane_error[i] = rsp_valid[i] & (~lane_taken[i] | (rsp_opcode[i] & ~lane_data[i]));
  end

  always_comb begin
    for (int t = 0; t < 40; t++) begin
      rsp_clear[t] = '0;
      for (int i = 0; i < 8; i++) begin
        rsp_clear[t] = rsp_clear[t] | (lane_tracker[i][t] ? lane_host[i] : 16'd0);
      end
      rsp_clear[t] = waiting[t] ? rsp_clear[t] : 16'd0;
    end
  end

  // kept hosts and the error count follow a cycle later; a read tracker reads
  // its kept hosts only after its pending vector has emptied, which is later still
  logic [7:0] kept_q;
  logic [7:0] error_q;
  logic [7:0][5:0] tracker_q;
  logic [7:0][3:0] host_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_q <= '0;
      error_q <= '0;
    end else begin
      kept_q <= lane_taken & rsp_opcode & lane_data;
      error_q <= lane_error;
    end
  end

  always_ff @(posedge clk) begin
    tracker_q <= rsp_tracker;
    host_q <= rsp_host;
  end

  // hosts that keep a shared copy after BISnpData, read trackers only
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rsp_kept[r] = '0;
      for (int i = 0; i < 8; i++) begin
        rsp_kept[r] = rsp_kept[r] | ((kept_q[i] && tracker_q[i] == 6'(32 + r)) ? (16'd1 << host_q[i]) : 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= 4'(error_q[0]) + 4'(error_q[1]) + 4'(error_q[2]) + 4'(error_q[3])
                   + 4'(error_q[4]) + 4'(error_q[5]) + 4'(error_q[6]) + 4'(error_q[7]);
    end
  end

  // BISnp head, chosen ahead of the grant
  logic head_valid;
  logic [5:0] head_index;
  logic [5:0] last;
  logic found;
  logic [5:0] found_index;
  logic load;

  bisf_round_robin #(
    .N (40)
  ) u_pick (
    .request (snoop_ready),
    .last    (last),
    .found   (found),
    .index   (found_index)
  );

  assign load = (~head_valid | grant_q) & found;
  assign pick_valid = load;
  assign pick_index = found_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_index <= '0;
      last <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        head_index <= found_index;
        last <= found_index;
      end else if (grant_q) begin
        head_valid <= 1'b0;
      end
    end
  end

  // request: one cycle stale at the arbiter, so a grant in flight is subtracted
  logic [1:0] items;

  assign items = 2'(head_valid) + 2'(|snoop_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_req <= 1'b0;
    end else begin
      snp_req <= (items == 2'd2) | ((items != 2'd0) & ~grant & ~grant_q);
    end
  end

  // bus register, loaded in the cycle after the registered grant
  logic send;
  logic [2:0] slot;
  logic [42:0] address;

  assign send = grant_q & head_valid;
  assign slot = head_index[2:0];
  assign address = (head_index[5] & evict[slot])
                 ? {victim_tag[slot], line[head_index][7:0] ^ line[head_index][15:8] ^ victim_tag[slot][7:0]}
                 : line[head_index];
  assign sent_valid = send;
  assign sent_index = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snp_opcode <= 1'b0;
      snp_hosts <= '0;
      snp_addr <= '0;
      snp_tracker <= '0;
    end else if (send) begin
      snp_valid <= 1'b1;
      snp_opcode <= snoop_data[head_index];
      snp_hosts <= pending[head_index];
      snp_addr <= address;
      snp_tracker <= head_index;
    end else begin
      snp_valid <= 1'b0;
      snp_opcode <= 1'b0;
      snp_hosts <= '0;
      snp_addr <= '0;
      snp_tracker <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_q & ~head_valid)) else $error("BISnp grant with nothing to send");
    end
  end

endmodule
