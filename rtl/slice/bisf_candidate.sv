module bisf_candidate (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [39:0]       update_ready,
  input  logic [39:0]       retry_ready,
  input  logic [39:0][42:0] line,
  input  logic [39:0][2:0]  way,
  input  logic [7:0][3:0]   read_host,
  input  logic [7:0]        read_own,
  input  logic [7:0][15:0]  read_base,
  input  logic [7:0][15:0]  read_kept,

  output logic              pick_valid,
  output logic [5:0]        pick_index,

  output logic              cand_valid,
  output logic [5:0]        cand_index,
  output logic              cand_update,
  output logic [42:0]       cand_line,
  output logic [2:0]        cand_way,
  output logic [52:0]       cand_word,
  output logic              cand_dec,
  input  logic              take
);

  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;

  // updates release holds, so they go ahead of retries
  logic update_found;
  logic [5:0] update_index;
  logic retry_found;
  logic [5:0] retry_index;

  bisf_alloc_tree #(
    .N (40)
  ) u_update_pick (
    .free  (update_ready),
    .found (update_found),
    .index (update_index)
  );

  bisf_alloc_tree #(
    .N (40)
  ) u_retry_pick (
    .free  (retry_ready),
    .found (retry_found),
    .index (retry_index)
  );

  // the pick is registered before its fields are read, which keeps the
  // priority trees and the wide line mux in separate cycles
  logic pick;
  logic picked_valid;
  logic picked_update;
  logic [5:0] picked_index;
  logic [2:0] slot;
  logic [42:0] picked_line;
  logic [52:0] read_word;

  assign pick = ~picked_valid & ~cand_valid & (update_found | retry_found);
  assign pick_valid = pick;
  assign pick_index = update_found ? update_index : retry_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_update <= 1'b0;
      picked_index <= '0;
    end else if (pick) begin
      picked_valid <= 1'b1;
      picked_update <= update_found;
      picked_index <= pick_index;
    end else begin
      picked_valid <= 1'b0;
    end
  end

  assign slot = picked_index[2:0];
  assign picked_line = line[picked_index];

  // a read's entry: its host, plus the earlier sharers that answered BISnpData with RspS
  assign read_word = {(read_own[slot] ? STATE_E : STATE_S),
                      (16'd1 << read_host[slot]) | (read_kept[slot] & read_base[slot]),
                      picked_line[42:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (picked_valid) begin
      cand_valid <= 1'b1;
    end else if (take) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      cand_index <= picked_index;
      cand_update <= picked_update;
      cand_line <= picked_line;
      cand_way <= way[picked_index];
      cand_word <= picked_index[5] ? read_word : 53'd0;
      cand_dec <= ~picked_index[5];
    end
  end

endmodule
