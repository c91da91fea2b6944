module bisf_commit (
  input  logic              clk,
  input  logic              rst_n,

  // write trackers ready to commit
  input  logic [31:0]       ready,
  input  logic              commit_now,
  input  logic [31:0][42:0] line,
  output logic              pick_valid,
  output logic [5:0]        pick_index,
  output logic              free_valid,
  output logic [5:0]        free_index,

  // grant and commit bus
  input  logic              grant,
  input  logic              grant_q,
  output logic              cmt_req,
  output logic              cmt_valid,
  output logic              cmt_beat,
  output logic [42:0]       cmt_addr,
  output logic [31:0]       cmt_mask,
  output logic [255:0]      cmt_data,

  // beats to store
  input  logic              payload_write,
  input  logic              payload_beat,
  input  logic [4:0]        payload_slot,
  input  logic [255:0]      payload_data,
  input  logic [45:0]       payload_meta,
  output logic              payload_busy,

  // SRAM ports: payload, tracker 0 (beat 0 mask, tag 13:0), tracker 1 (beat 1 mask, tag 15:14, requester ID)
  output logic              payload_ce,
  output logic              payload_we,
  output logic [5:0]        payload_addr,
  output logic [255:0]      payload_wdata,
  input  logic [255:0]      payload_rdata,
  output logic              tracker0_ce,
  output logic              tracker0_we,
  output logic [4:0]        tracker0_addr,
  output logic [45:0]       tracker0_wdata,
  input  logic [45:0]       tracker0_rdata,
  output logic              tracker1_ce,
  output logic              tracker1_we,
  output logic [4:0]        tracker1_addr,
  output logic [45:0]       tracker1_wdata,
  input  logic [45:0]       tracker1_rdata,

  // write-done completions
  input  logic [2:0]        done_count,
  output logic              done_push,
  output logic [11:0]       done_id,
  output logic [15:0]       done_tag,
  output logic              busy
);

  localparam int DONE_DEPTH = 4;

  // commit head, chosen ahead of the grant
  logic head_valid;
  logic [4:0] head_slot;
  logic [4:0] last;
  logic found;
  logic [4:0] found_slot;
  logic load;

  bisf_round_robin #(
    .N (32)
  ) u_pick (
    .request (ready),
    .last    (last),
    .found   (found),
    .index   (found_slot)
  );

  assign load = (~head_valid | grant_q) & found;
  assign pick_valid = load;
  assign pick_index = {1'b0, found_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= '0;
      last <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        head_slot <= found_slot;
        last <= found_slot;
      end else if (grant_q) begin
        head_valid <= 1'b0;
      end
    end
  end

  // read schedule: beat 0 in the cycle after the registered grant, beat 1 in the next
  logic read0;
  logic read1;
  logic out1;
  logic [4:0] slot;

  assign read0 = grant_q & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      out1 <= 1'b0;
    end else begin
      read1 <= read0;
      out1 <= read1;
    end
  end

  always_ff @(posedge clk) begin
    if (read0) begin
      slot <= head_slot;
    end
  end

  assign payload_busy = grant_q | read1;
  assign free_valid = read1;
  assign free_index = {1'b0, slot};

  // request; a grant in flight and the completion space both count
  logic [1:0] items;
  logic [3:0] reserved;
  logic space;

  assign items = 2'(head_valid) + 2'(|ready | commit_now);
  assign reserved = 4'(done_count) + 4'(read1) + 4'(out1) + 4'(grant_q) + 4'(grant);
  assign space = (reserved < 4'(DONE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_req <= 1'b0;
    end else begin
      cmt_req <= space & ((items == 2'd2) | ((items != 2'd0) & ~grant & ~grant_q));
    end
  end

  // SRAM ports; commit reads take precedence and the pipe writes only when they leave room
  assign payload_ce = read0 | read1 | payload_write;
  assign payload_we = ~read0 & ~read1;
  assign payload_addr = read0 ? {head_slot, 1'b0} : read1 ? {slot, 1'b1} : {payload_slot, payload_beat};
  assign payload_wdata = payload_data;

  assign tracker0_ce = read0 | (payload_write & ~payload_beat);
  assign tracker0_we = ~read0;
  assign tracker0_addr = read0 ? head_slot : payload_slot;
  assign tracker0_wdata = payload_meta;

  assign tracker1_ce = read1 | (payload_write & payload_beat);
  assign tracker1_we = ~read1;
  assign tracker1_addr = read1 ? slot : payload_slot;
  assign tracker1_wdata = payload_meta;

  // commit bus register; zero when idle
  logic [13:0] tag_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid <= 1'b0;
      cmt_beat <= 1'b0;
      cmt_addr <= '0;
      cmt_mask <= '0;
      cmt_data <= '0;
    end else if (read1) begin
      cmt_valid <= 1'b1;
      cmt_beat <= 1'b0;
      cmt_addr <= line[slot];
      cmt_mask <= tracker0_rdata[31:0];
      cmt_data <= payload_rdata;
    end else if (out1) begin
      cmt_beat <= 1'b1;
      cmt_mask <= tracker1_rdata[31:0];
      cmt_data <= payload_rdata;
    end else begin
      cmt_valid <= 1'b0;
      cmt_beat <= 1'b0;
      cmt_addr <= '0;
      cmt_mask <= '0;
      cmt_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read1) begin
      tag_low <= tracker0_rdata[45:32];
    end
  end

  assign done_push = out1;
  assign busy = head_valid | read1 | out1;
  assign done_id = tracker1_rdata[45:34];
  assign done_tag = {tracker1_rdata[33:32], tag_low};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_q & ~head_valid)) else $error("commit grant with nothing to send");
      assert (!(payload_write & (read0 | read1))) else $error("payload write meets a commit read");
    end
  end

endmodule
