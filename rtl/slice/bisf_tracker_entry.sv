module bisf_tracker_entry #(
  parameter bit READ = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation at the first l0 pass
  input  logic        alloc,
  input  logic        fill,
  input  logic [42:0] fill_line,
  // host, kind and tag are kept by read entries only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  alloc_host,
  input  logic        alloc_own,
  input  logic [15:0] alloc_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // l0 took this entry's retry or update
  input  logic        pass,

  // l1 and l2 of a lookup
  input  logic        tail_set,
  input  logic        tail_clear,
  input  logic        record,
  input  logic        record_pred_valid,
  input  logic [5:0]  record_pred,
  input  logic        record_victim_valid,
  input  logic [2:0]  record_victim,

  // l3 decision
  input  logic        decide,
  input  logic        decide_wait,
  input  logic        decide_set_wait,
  input  logic        decide_snoop,
  input  logic        decide_update,
  input  logic        decide_hold,
  input  logic [2:0]  decide_way,
  input  logic [15:0] decide_pending,
  input  logic        decide_data,
  input  logic        decide_evict,
  // eviction and BISnpData fields are kept by read entries only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0] decide_victim_tag,
  input  logic [15:0] decide_base,
  /* verilator lint_on UNUSEDSIGNAL */

  // other events
  input  logic        update_done,
  input  logic        release_any,
  input  logic        free_write_valid,
  input  logic [5:0]  free_write_index,
  input  logic        free_read_valid,
  input  logic [5:0]  free_read_index,
  input  logic [7:0]  evict_all,
  input  logic [15:0] rsp_clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rsp_kept,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        snoop_sent,
  input  logic        pick,
  input  logic        beat1_write,
  input  logic        free,

  // state
  output logic        active,
  output logic        retry_ready,
  output logic        update_ready,
  output logic        snoop_ready,
  output logic        waiting,
  output logic        done_ready,
  output logic        stored,
  output logic [42:0] line,
  output logic        tail,
  output logic        held,
  output logic [2:0]  way,
  output logic [15:0] pending,
  output logic        snoop_data,
  output logic [3:0]  host,
  output logic        own,
  output logic [15:0] tag,
  output logic        evict,
  output logic [34:0] victim_tag,
  output logic [15:0] base,
  output logic [15:0] kept
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] SNOOP_SEND = 3'd3;
  localparam logic [2:0] SNOOP_WAIT = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;
  localparam logic [2:0] UPDATING = 3'd6;
  localparam logic [2:0] DONE = 3'd7;

  logic [2:0] phase;
  logic [2:0] phase_next;
  logic picked;
  logic pred_valid;
  logic [5:0] pred;
  logic victim_valid;
  logic [2:0] victim;
  logic set_wait;
  logic beat1;

  // request fields, loaded once per allocation; the line follows a cycle
  // later from the l0 register, which keeps the queue heads off 40 loads
  logic line_clk;

  bisf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= fill_line;
  end

  if (READ) begin : g_read_fields
    logic field_clk;

    bisf_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (alloc),
      .test_enable (scan_en),
      .gclk        (field_clk)
    );

    always_ff @(posedge field_clk) begin
      host <= alloc_host;
      own <= alloc_own;
      tag <= alloc_tag;
    end
  end else begin : g_write_fields
    assign host = '0;
    assign own = 1'b0;
    assign tag = '0;
  end

  // phase
  always_comb begin
    phase_next = phase;
    case (phase)
      FREE: begin
        if (alloc) begin
          phase_next = LOOKUP;
        end
      end
      LOOKUP: begin
        if (decide) begin
          if (decide_wait) begin
            phase_next = WAIT;
          end else if (decide_snoop) begin
            phase_next = SNOOP_SEND;
          end else if (decide_update) begin
            phase_next = UPDATE;
          end else begin
            phase_next = DONE;
          end
        end
      end
      WAIT: begin
        if (pass) begin
          phase_next = LOOKUP;
        end
      end
      SNOOP_SEND: begin
        if (snoop_sent) begin
          phase_next = SNOOP_WAIT;
        end
      end
      SNOOP_WAIT: begin
        if (pending == '0) begin
          phase_next = held ? UPDATE : DONE;
        end
      end
      UPDATE: begin
        if (pass) begin
          phase_next = UPDATING;
        end
      end
      UPDATING: begin
        if (update_done) begin
          phase_next = DONE;
        end
      end
      default: begin
        if (free) begin
          phase_next = FREE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FREE;
      picked <= 1'b0;
      tail <= 1'b0;
      pred_valid <= 1'b0;
      victim_valid <= 1'b0;
      set_wait <= 1'b0;
      held <= 1'b0;
      evict <= 1'b0;
      beat1 <= 1'b0;
      pred <= '0;
      victim <= '0;
    end else begin
      phase <= phase_next;

      // a pick lasts until the phase moves on
      if (phase_next != phase) begin
        picked <= 1'b0;
      end else if (pick) begin
        picked <= 1'b1;
      end

      if (alloc | free) begin
        tail <= 1'b0;
      end else if (tail_set) begin
        tail <= 1'b1;
      end else if (tail_clear) begin
        tail <= 1'b0;
      end

      // the record already leaves out a predecessor freed in its own cycle
      if (record) begin
        pred <= record_pred;
        victim <= record_victim;
      end

      if (alloc) begin
        pred_valid <= 1'b0;
      end else if (record) begin
        pred_valid <= record_pred_valid;
      end else if ((free_write_valid && free_write_index == pred) || (free_read_valid && free_read_index == pred)) begin
        pred_valid <= 1'b0;
      end

      if (alloc) begin
        victim_valid <= 1'b0;
      end else if (record) begin
        victim_valid <= record_victim_valid;
      end else if (!evict_all[victim]) begin
        victim_valid <= 1'b0;
      end

      if (alloc || !READ) begin
        set_wait <= 1'b0;
      end else if (decide) begin
        set_wait <= decide_set_wait;
      end else if (release_any) begin
        set_wait <= 1'b0;
      end

      // a hold lasts until the entry is freed, so a line just written cannot
      // be evicted before its completion has left
      if (alloc | free) begin
        held <= 1'b0;
      end else if (decide & decide_hold) begin
        held <= 1'b1;
      end

      if (alloc || update_done || !READ) begin
        evict <= 1'b0;
      end else if (decide & decide_evict) begin
        evict <= 1'b1;
      end

      if (alloc) begin
        beat1 <= 1'b0;
      end else if (beat1_write) begin
        beat1 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide & decide_hold) begin
      way <= decide_way;
    end
  end

  // snoop state; the response vector is gated by the waiting phase outside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      snoop_data <= 1'b0;
    end else if (decide) begin
      pending <= decide_pending;
      snoop_data <= decide_data & READ;
    end else begin
      pending <= pending & ~rsp_clear;
    end
  end

  if (READ) begin : g_read_snoop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept <= '0;
      end else if (decide) begin
        kept <= '0;
      end else begin
        kept <= kept | rsp_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (decide) begin
        base <= decide_base;
        if (decide_evict) begin
          victim_tag <= decide_victim_tag;
        end
      end
    end
  end else begin : g_write_snoop
    assign kept = '0;
    assign base = '0;
    assign victim_tag = '0;
  end

  // outputs
  assign active = (phase != FREE);
  assign retry_ready = (phase == WAIT) & ~picked & ~pred_valid & ~victim_valid & ~set_wait;
  assign update_ready = (phase == UPDATE) & ~picked;
  assign snoop_ready = (phase == SNOOP_SEND) & ~picked;
  assign waiting = (phase == SNOOP_WAIT);
  assign done_ready = (phase == DONE) & ~picked & (READ | beat1);
  assign stored = beat1;

endmodule
