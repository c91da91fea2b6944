module bisf_top_snoop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       epoch,
  input  logic [7:0]       snp_req,
  output logic [7:0]       snp_grant,
  input  logic [7:0]       snp_valid,
  input  logic [7:0]       snp_opcode,
  input  logic [7:0][15:0] snp_hosts,
  input  logic [7:0][45:3] snp_addr,
  input  logic [7:0][5:0]  snp_tracker,
  input  logic             bisnp_credit,
  output logic             bisnp_valid,
  output logic             bisnp_opcode,
  output logic [15:0]      bisnp_hosts,
  output logic [45:0]      bisnp_addr,
  output logic [10:0]      bisnp_bitag
);

  logic [7:0]  grant_q;
  logic [2:0]  grant_index;
  logic [2:0]  slice_d1_q;
  logic [2:0]  slice_d2_q;
  logic        north_valid;
  logic        north_opcode;
  logic [15:0] north_hosts;
  logic [45:3] north_addr;
  logic [5:0]  north_tracker;
  logic        south_valid;
  logic        south_opcode;
  logic [15:0] south_hosts;
  logic [45:3] south_addr;
  logic [5:0]  south_tracker;
  logic        bus_valid_q;
  logic        bus_opcode_q;
  logic [15:0] bus_hosts_q;
  logic [45:3] bus_addr_q;
  logic [5:0]  bus_tracker_q;
  logic [2:0]  bus_slice_q;
  logic [2:0]  upper_hash;
  logic        out_valid_q;
  logic        out_opcode_q;
  logic [15:0] out_hosts_q;
  logic [45:0] out_addr_q;
  logic [10:0] out_bitag_q;

  // one message per cycle over the unit
  bisf_top_arbiter #(
    .N         (8),
    .SPEND     (1),
    .ALTERNATE (1'b0)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (snp_req),
    .credit  (bisnp_credit),
    .grant   (grant_q)
  );

  assign snp_grant = grant_q;

  // granted slice, delayed to meet its bus
  always_comb begin
    grant_index = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (grant_q[s]) begin
        grant_index = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_d1_q <= grant_index;
    slice_d2_q <= slice_d1_q;
  end

  // row merge, the slices that are not granted drive zero
  assign north_valid   = snp_valid[0] | snp_valid[1] | snp_valid[2] | snp_valid[3];
  assign north_opcode  = snp_opcode[0] | snp_opcode[1] | snp_opcode[2] | snp_opcode[3];
  assign north_hosts   = snp_hosts[0] | snp_hosts[1] | snp_hosts[2] | snp_hosts[3];
  assign north_addr    = snp_addr[0] | snp_addr[1] | snp_addr[2] | snp_addr[3];
  assign north_tracker = snp_tracker[0] | snp_tracker[1] | snp_tracker[2] | snp_tracker[3];
  assign south_valid   = snp_valid[4] | snp_valid[5] | snp_valid[6] | snp_valid[7];
  assign south_opcode  = snp_opcode[4] | snp_opcode[5] | snp_opcode[6] | snp_opcode[7];
  assign south_hosts   = snp_hosts[4] | snp_hosts[5] | snp_hosts[6] | snp_hosts[7];
  assign south_addr    = snp_addr[4] | snp_addr[5] | snp_addr[6] | snp_addr[7];
  assign south_tracker = snp_tracker[4] | snp_tracker[5] | snp_tracker[6] | snp_tracker[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= north_valid | south_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_opcode_q  <= north_opcode | south_opcode;
    bus_hosts_q   <= north_hosts | south_hosts;
    bus_addr_q    <= north_addr | south_addr;
    bus_tracker_q <= north_tracker | south_tracker;
    bus_slice_q   <= slice_d2_q;
  end

  // line bits 2:0 from the slice number and the upper groups
  bisf_top_hash u_restore (
    .addr  ({bus_addr_q, 3'b000}),
    .slice (upper_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= bus_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_opcode_q <= bus_opcode_q;
    out_hosts_q  <= bus_hosts_q;
    out_addr_q   <= {bus_addr_q, bus_slice_q ^ upper_hash};
    out_bitag_q  <= {epoch, bus_slice_q, bus_tracker_q};
  end

  assign bisnp_valid  = out_valid_q;
  assign bisnp_opcode = out_opcode_q;
  assign bisnp_hosts  = out_hosts_q;
  assign bisnp_addr   = out_addr_q;
  assign bisnp_bitag  = out_bitag_q;

endmodule
