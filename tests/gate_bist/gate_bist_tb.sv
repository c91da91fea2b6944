`timescale 1ns/1ps

module gate_bist_tb;

  bisf_tb bench ();

  // The bench reads a BIST_RESULT bit that is unknown as a pass, an unknown
  // valid as no transfer, and compares unknown fields without a mismatch. So
  // outside its own reset, once that reset has been applied, every valid and
  // credit output must be known, and so must every field that a valid carries.
  int ring_edges = 0;
  int ring_flits = 0;
  int core_edges = 0;
  int unknowns = 0;
  bit ring_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;

  // the run ends at the first unknown, as the bench ends at its first error
  function automatic void unknown(string what);
    unknowns++;
    $display("GATE BIST FAIL unknown %s in cycle %0d", what, bench.cycle);
    $error("unknown %s", what);
    $finish;
  endfunction

  always @(posedge bench.ring_clk) begin
    if (ring_reset_seen && bench.ring_rst_n === 1'b1) begin
      ring_edges++;
      if ($isunknown(bench.ring_out_valid)) begin
        unknown("ring_out_valid");
      end else if (bench.ring_out_valid) begin
        ring_flits++;
        if ($isunknown(bench.ring_out_data)) begin
          unknown($sformatf("ring_out_data %h", bench.ring_out_data));
        end
      end
    end
    if (bench.ring_rst_n === 1'b0) begin
      ring_reset_seen = 1'b1;
    end
  end

  always @(posedge bench.clk) begin
    if (core_reset_seen && bench.rst_n === 1'b1) begin
      core_edges++;
      if ($isunknown({bench.cmt_valid, bench.bisnp_valid, bench.cpl_valid})) begin
        unknown("valid output");
      end
      if ($isunknown({bench.wreq_credit, bench.hrd_credit, bench.birsp_credit})) begin
        unknown("credit output");
      end
      if (bench.cmt_valid === 1'b1 && $isunknown({bench.cmt_beat, bench.cmt_addr, bench.cmt_mask, bench.cmt_data})) begin
        unknown("cmt_ field");
      end
      if (bench.bisnp_valid === 1'b1 && $isunknown({bench.bisnp_opcode, bench.bisnp_hosts, bench.bisnp_addr, bench.bisnp_bitag})) begin
        unknown("bisnp_ field");
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (bench.cpl_valid[lane] === 1'b1 && $isunknown({bench.cpl_kind[lane], bench.cpl_id[12*lane +: 12], bench.cpl_tag[16*lane +: 16]})) begin
          unknown($sformatf("cpl_ field of lane %0d", lane));
        end
      end
    end
    if (bench.rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
  end

  // each slice's BIST_RESULT from the ring flits, for the fault cases. The
  // bench has one access on the ring at a time, two flits each way.
  logic [15:0] request_header;
  logic [15:0] response_header;
  bit request_data_next = 1'b0;
  bit response_data_next = 1'b0;

  always @(posedge bench.ring_clk) begin
    if (bench.ring_rst_n !== 1'b1) begin
      request_data_next = 1'b0;
      response_data_next = 1'b0;
    end else begin
      if (bench.ring_in_valid === 1'b1) begin
        if (!request_data_next) begin
          request_header = bench.ring_in_data;
        end
        request_data_next = !request_data_next;
      end
      if (bench.ring_out_valid === 1'b1) begin
        if (!response_data_next) begin
          response_header = bench.ring_out_data;
        end else if (request_header[15:14] == 2'b00 && request_header[12:9] != 0 && request_header[7:0] == bisf_tb_pkg::REG_BIST_RESULT
                     && response_header[15:13] == 3'b100) begin
          $display("GATE BIST BIST_RESULT of slice %0d reads %h in cycle %0d", request_header[12:9] - 1, bench.ring_out_data, bench.cycle);
        end
        response_data_next = !response_data_next;
      end
    end
  end

  final begin
    $display("GATE BIST checked %0d ring flits in %0d ring_clk cycles and %0d core cycles, %0d unknown", ring_flits, ring_edges, core_edges, unknowns);
  end

endmodule
