module bisf_tracker_table #(
  parameter int SLOTS = 32,
  parameter int COUNT = 32,
  parameter int BASE = 0,
  parameter bit READ = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation register, refilled from the free map every cycle
  input  logic [5:0]            limit,
  output logic                  alloc_valid,
  output logic [5:0]            alloc_index,
  input  logic                  alloc_take,
  input  logic [42:0]           fill_line,
  input  logic [3:0]            alloc_host,
  input  logic                  alloc_own,
  input  logic [15:0]           alloc_tag,

  // events, by tracker index 0 to 39
  input  logic                  pass_valid,
  input  logic [5:0]            pass_index,
  input  logic                  tail_set_valid,
  input  logic [5:0]            tail_set_index,
  input  logic [39:0]           tail_clear,
  input  logic                  record_valid,
  input  logic [5:0]            record_index,
  input  logic                  record_pred_valid,
  input  logic [5:0]            record_pred,
  input  logic                  record_victim_valid,
  input  logic [2:0]            record_victim,
  input  logic                  decide_valid,
  input  logic [5:0]            decide_index,
  input  logic                  decide_wait,
  input  logic                  decide_set_wait,
  input  logic                  decide_snoop,
  input  logic                  decide_update,
  input  logic                  decide_hold,
  input  logic [2:0]            decide_way,
  input  logic [15:0]           decide_pending,
  input  logic                  decide_data,
  input  logic                  decide_evict,
  input  logic [34:0]           decide_victim_tag,
  input  logic [15:0]           decide_base,
  input  logic                  update_done_valid,
  input  logic [5:0]            update_done_index,
  input  logic                  release_any,
  input  logic                  free_write_valid,
  input  logic [5:0]            free_write_index,
  input  logic                  free_read_valid,
  input  logic [5:0]            free_read_index,
  input  logic [7:0]            evict_all,
  input  logic [39:0][15:0]     rsp_clear,
  input  logic [7:0][15:0]      rsp_kept,
  input  logic                  snoop_sent_valid,
  input  logic [5:0]            snoop_sent_index,
  input  logic [39:0]           pick,
  input  logic                  beat1_valid,
  input  logic [5:0]            beat1_index,
  input  logic [39:0]           free,

  // state of every slot
  output logic [SLOTS-1:0]       active,
  output logic [SLOTS-1:0]       retry_ready,
  output logic [SLOTS-1:0]       update_ready,
  output logic [SLOTS-1:0]       snoop_ready,
  output logic [SLOTS-1:0]       waiting,
  output logic [SLOTS-1:0]       done_ready,
  output logic [SLOTS-1:0]       stored,
  output logic [SLOTS-1:0][42:0] line,
  output logic [SLOTS-1:0]       tail,
  output logic [SLOTS-1:0]       held,
  output logic [SLOTS-1:0][2:0]  way,
  output logic [SLOTS-1:0][15:0] pending,
  output logic [SLOTS-1:0]       snoop_data,
  output logic [SLOTS-1:0][3:0]  host,
  output logic [SLOTS-1:0]       own,
  output logic [SLOTS-1:0][15:0] tag,
  output logic [SLOTS-1:0]       evict,
  output logic [SLOTS-1:0][34:0] victim_tag,
  output logic [SLOTS-1:0][15:0] base,
  output logic [SLOTS-1:0][15:0] kept
);

  localparam int IBITS = $clog2(SLOTS);

  function automatic logic hit(input logic valid, input logic [5:0] index, input int slot);
    hit = valid & (index == 6'(BASE + slot));
  endfunction

  // allocation: a free slot below the limit, chosen a cycle ahead so that
  // the l0 arbitration only selects between keeping it and the next one
  logic [SLOTS-1:0] allowed;
  logic [SLOTS-1:0] offered;
  logic [SLOTS-1:0] free_map;
  logic found;
  logic [IBITS-1:0] found_index;
  logic alloc_valid_q;
  logic [IBITS-1:0] alloc_slot_q;
  logic keep;

  for (genvar s = 0; s < SLOTS; s++) begin : g_allowed
    assign allowed[s] = (s < COUNT) && (7'(s) < {1'b0, limit});
    assign offered[s] = alloc_valid_q & (alloc_slot_q == IBITS'(s));
  end

  assign free_map = allowed & ~active & ~offered;

  assign keep = alloc_valid_q & ~alloc_take & |(offered & allowed);

  bisf_alloc_tree #(
    .N (SLOTS)
  ) u_alloc_tree (
    .free  (free_map),
    .found (found),
    .index (found_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_slot_q <= '0;
    end else if (!keep) begin
      alloc_valid_q <= found;
      alloc_slot_q <= found_index;
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_index = 6'(BASE) + 6'(alloc_slot_q);

  // entries
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (s < COUNT) begin : g_entry
      logic taken;
      logic filling;

      assign taken = alloc_take & offered[s];

      // the line of a new entry comes from the l0 register in the next cycle
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          filling <= 1'b0;
        end else begin
          filling <= taken;
        end
      end

      bisf_tracker_entry #(
        .READ (READ)
      ) u_entry (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .alloc               (taken),
        .fill                (filling),
        .fill_line           (fill_line),
        .alloc_host          (alloc_host),
        .alloc_own           (alloc_own),
        .alloc_tag           (alloc_tag),
        .pass                (hit(pass_valid, pass_index, s)),
        .tail_set            (hit(tail_set_valid, tail_set_index, s)),
        .tail_clear          (tail_clear[BASE + s]),
        .record              (hit(record_valid, record_index, s)),
        .record_pred_valid   (record_pred_valid),
        .record_pred         (record_pred),
        .record_victim_valid (record_victim_valid),
        .record_victim       (record_victim),
        .decide              (hit(decide_valid, decide_index, s)),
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
        .update_done         (hit(update_done_valid, update_done_index, s)),
        .release_any         (release_any),
        .free_write_valid    (free_write_valid),
        .free_write_index    (free_write_index),
        .free_read_valid     (free_read_valid),
        .free_read_index     (free_read_index),
        .evict_all           (evict_all),
        .rsp_clear           (rsp_clear[BASE + s]),
        .rsp_kept            ((BASE + s >= 32) ? rsp_kept[(BASE + s) % 8] : 16'd0),
        .snoop_sent          (hit(snoop_sent_valid, snoop_sent_index, s)),
        .pick                (pick[BASE + s]),
        .beat1_write         (hit(beat1_valid, beat1_index, s)),
        .free                (free[BASE + s]),
        .active              (active[s]),
        .retry_ready         (retry_ready[s]),
        .update_ready        (update_ready[s]),
        .snoop_ready         (snoop_ready[s]),
        .waiting             (waiting[s]),
        .done_ready          (done_ready[s]),
        .stored              (stored[s]),
        .line                (line[s]),
        .tail                (tail[s]),
        .held                (held[s]),
        .way                 (way[s]),
        .pending             (pending[s]),
        .snoop_data          (snoop_data[s]),
        .host                (host[s]),
        .own                 (own[s]),
        .tag                 (tag[s]),
        .evict               (evict[s]),
        .victim_tag          (victim_tag[s]),
        .base                (base[s]),
        .kept                (kept[s])
      );
    end else begin : g_absent
      assign active[s] = 1'b0;
      assign retry_ready[s] = 1'b0;
      assign update_ready[s] = 1'b0;
      assign snoop_ready[s] = 1'b0;
      assign waiting[s] = 1'b0;
      assign done_ready[s] = 1'b0;
      assign stored[s] = 1'b0;
      assign line[s] = '0;
      assign tail[s] = 1'b0;
      assign held[s] = 1'b0;
      assign way[s] = '0;
      assign pending[s] = '0;
      assign snoop_data[s] = 1'b0;
      assign host[s] = '0;
      assign own[s] = 1'b0;
      assign tag[s] = '0;
      assign evict[s] = 1'b0;
      assign victim_tag[s] = '0;
      assign base[s] = '0;
      assign kept[s] = '0;
    end
  end

endmodule
