module bisf_top_completion (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cpl_req,
  output logic [3:0]       cpl_grant,
  input  logic [3:0]       cpl_valid,
  input  logic [3:0]       cpl_kind,
  input  logic [3:0][11:0] cpl_id,
  input  logic [3:0][15:0] cpl_tag,
  input  logic             lane_credit,
  output logic             lane_valid,
  output logic             lane_kind,
  output logic [11:0]      lane_id,
  output logic [15:0]      lane_tag
);

  logic        valid_q;
  logic        kind_q;
  logic [11:0] id_q;
  logic [15:0] tag_q;

  // one completion per cycle from the row
  bisf_top_arbiter #(
    .N         (4),
    .SPEND     (1),
    .ALTERNATE (1'b0)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cpl_req),
    .credit  (lane_credit),
    .grant   (cpl_grant)
  );

  // row merge into the lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cpl_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= cpl_kind != '0;
    id_q   <= cpl_id[0] | cpl_id[1] | cpl_id[2] | cpl_id[3];
    tag_q  <= cpl_tag[0] | cpl_tag[1] | cpl_tag[2] | cpl_tag[3];
  end

  assign lane_valid = valid_q;
  assign lane_kind  = kind_q;
  assign lane_id    = id_q;
  assign lane_tag   = tag_q;

endmodule
