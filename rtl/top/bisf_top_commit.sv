module bisf_top_commit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        cmt_req,
  output logic [7:0]        cmt_grant,
  input  logic [7:0]        slice_valid,
  input  logic [7:0]        slice_beat,
  input  logic [7:0][45:3]  slice_addr,
  input  logic [7:0][31:0]  slice_mask,
  input  logic [7:0][255:0] slice_data,
  input  logic              cmt_credit,
  output logic              cmt_valid,
  output logic              cmt_beat,
  output logic [45:0]       cmt_addr,
  output logic [31:0]       cmt_mask,
  output logic [255:0]      cmt_data
);

  logic [7:0]   grant_q;
  logic [2:0]   grant_index;
  logic [2:0]   slice_d1_q;
  logic [2:0]   slice_d2_q;
  logic [2:0]   slice_d3_q;
  logic [2:0]   slice_d4_q;
  logic [2:0]   bus_slice;
  logic         north_valid;
  logic         north_beat;
  logic [45:3]  north_addr;
  logic [31:0]  north_mask;
  logic [255:0] north_data;
  logic         south_valid;
  logic         south_beat;
  logic [45:3]  south_addr;
  logic [31:0]  south_mask;
  logic [255:0] south_data;
  logic [45:3]  bus_addr;
  logic [2:0]   upper_hash;
  logic         valid_q;
  logic         beat_q;
  logic [45:3]  addr_q;
  logic [2:0]   slice_q;
  logic [31:0]  mask_q;
  logic [255:0] data_q;

  // one line per two cycles, two beat credits per grant
  bisf_top_arbiter #(
    .N         (8),
    .SPEND     (2),
    .ALTERNATE (1'b1)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cmt_req),
    .credit  (cmt_credit),
    .grant   (grant_q)
  );

  assign cmt_grant = grant_q;

  // granted slice, zero when none, delayed to meet beat 0 and beat 1
  always_comb begin
    grant_index = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (grant_q[s]) begin
        grant_index = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_d1_q <= 3'd0;
      slice_d2_q <= 3'd0;
      slice_d3_q <= 3'd0;
      slice_d4_q <= 3'd0;
    end else begin
      slice_d1_q <= grant_index;
      slice_d2_q <= slice_d1_q;
      slice_d3_q <= slice_d2_q;
      slice_d4_q <= slice_d3_q;
    end
  end

  // grants are two cycles apart, so one of the two stages is zero
  assign bus_slice = slice_d3_q | slice_d4_q;

  // row merge toward the west
  assign north_valid = slice_valid[0] | slice_valid[1] | slice_valid[2] | slice_valid[3];
  assign north_beat  = slice_beat[0] | slice_beat[1] | slice_beat[2] | slice_beat[3];
  assign north_addr  = slice_addr[0] | slice_addr[1] | slice_addr[2] | slice_addr[3];
  assign north_mask  = slice_mask[0] | slice_mask[1] | slice_mask[2] | slice_mask[3];
  assign north_data  = slice_data[0] | slice_data[1] | slice_data[2] | slice_data[3];
  assign south_valid = slice_valid[4] | slice_valid[5] | slice_valid[6] | slice_valid[7];
  assign south_beat  = slice_beat[4] | slice_beat[5] | slice_beat[6] | slice_beat[7];
  assign south_addr  = slice_addr[4] | slice_addr[5] | slice_addr[6] | slice_addr[7];
  assign south_mask  = slice_mask[4] | slice_mask[5] | slice_mask[6] | slice_mask[7];
  assign south_data  = slice_data[4] | slice_data[5] | slice_data[6] | slice_data[7];
  assign bus_addr    = north_addr | south_addr;

  // line bits 2:0 from the slice number and the upper groups, restored
  // behind the output register: the far slices' merged address has no time
  // left in its cycle for the hash
  bisf_top_hash u_restore (
    .addr  ({addr_q, 3'b000}),
    .slice (upper_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= north_valid | south_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= north_beat | south_beat;
    addr_q <= bus_addr;
    slice_q <= bus_slice;
    mask_q <= north_mask | south_mask;
    data_q <= north_data | south_data;
  end

  assign cmt_valid = valid_q;
  assign cmt_beat  = beat_q;
  assign cmt_addr  = {addr_q, slice_q ^ upper_hash};
  assign cmt_mask  = mask_q;
  assign cmt_data  = data_q;

endmodule
