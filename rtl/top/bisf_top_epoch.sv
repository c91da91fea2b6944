module bisf_top_epoch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic [1:0] epoch
);

  logic       ring_in_reset;
  logic       running_q;
  logic [1:0] epoch_q;

  // ring reset seen from the core clock; it only selects between clearing and
  // advancing the epoch during a core reset, so the synchronizer has no reset
  bisf_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~ring_rst_n),
    .q     (ring_in_reset)
  );

  // neither register is reset: the epoch must survive a core reset alone, and
  // the previous reset level marks the first cycle of a new core reset.
  // a core reset with the ring also in reset is a reset of the whole unit and
  // starts the epoch from 0, so it is never unknown after power-up
  always_ff @(posedge clk) begin
    running_q <= rst_n;
    if (!rst_n && ring_in_reset) begin
      epoch_q <= 2'd0;
    end else if (running_q && !rst_n) begin
      epoch_q <= epoch_q + 1'b1;
    end
  end

  assign epoch = epoch_q;

endmodule
