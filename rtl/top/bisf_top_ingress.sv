module bisf_top_ingress #(
  parameter int DEPTH         = 8,
  parameter int WIDTH         = 360,
  parameter int SLICE_CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_head,
  input  logic [45:0]      in_addr,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_credit,
  input  logic [7:0]       slice_credit,
  output logic [7:0]       out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE       = DEPTH - 1;
  localparam int COUNT_BITS  = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(SLICE_CREDITS + 1);

  logic [2:0]             hash;
  logic [2:0]             in_slice;
  logic [2:0]             last_slice_q;
  logic                   head_clk;
  logic [WIDTH-1:0]       head_data_q;
  logic [7:0]             head_q;
  logic                   head_valid_q;
  logic [WIDTH-1:0]       store_data [STORE];
  logic [2:0]             store_slice [STORE];
  logic [STORE-1:0]       write_ptr_q;
  logic [STORE-1:0]       read_ptr_q;
  logic [COUNT_BITS-1:0]  stored_q;
  logic [WIDTH-1:0]       read_data;
  logic [2:0]             read_slice;
  logic                   pop;
  logic                   head_free;
  logic                   take_stored;
  logic                   bypass;
  logic                   keep_input;
  logic [7:0]             credit_in_q;
  logic [CREDIT_BITS-1:0] credits_q [8];
  logic [CREDIT_BITS-1:0] credits_next [8];
  logic [7:0]             credit_ok_q;

  // slice by hash, beat 1 follows its header
  bisf_top_hash u_hash (
    .addr  (in_addr),
    .slice (hash)
  );

  assign in_slice = in_head ? hash : last_slice_q;

  always_ff @(posedge clk) begin
    if (in_valid && in_head) begin
      last_slice_q <= hash;
    end
  end

  // head register on the bus
  assign out_valid = head_q & credit_ok_q;
  assign out_data  = head_data_q;
  assign pop       = out_valid != '0;

  // bypass when the store is empty
  assign head_free   = !head_valid_q || pop;
  assign take_stored = head_free && stored_q != '0;
  assign bypass      = head_free && stored_q == '0 && in_valid;
  assign keep_input  = in_valid && !bypass;

  // store read port
  always_comb begin
    read_data  = '0;
    read_slice = '0;
    for (int k = 0; k < STORE; k++) begin
      read_data  = read_data | (read_ptr_q[k] ? store_data[k] : '0);
      read_slice = read_slice | (read_ptr_q[k] ? store_slice[k] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q       <= '0;
      write_ptr_q  <= STORE'(1);
      read_ptr_q   <= STORE'(1);
      stored_q     <= '0;
    end else begin
      head_valid_q <= take_stored || bypass || (head_valid_q && !pop);
      if (take_stored) begin
        head_q <= 8'(1) << read_slice;
      end else if (bypass) begin
        head_q <= 8'(1) << in_slice;
      end else if (pop) begin
        head_q <= '0;
      end
      if (keep_input) begin
        write_ptr_q <= {write_ptr_q[STORE-2:0], write_ptr_q[STORE-1]};
      end
      if (take_stored) begin
        read_ptr_q <= {read_ptr_q[STORE-2:0], read_ptr_q[STORE-1]};
      end
      stored_q <= stored_q + COUNT_BITS'(keep_input) - COUNT_BITS'(take_stored);
    end
  end

  // gated head register
  bisf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take_stored || bypass),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= stored_q != '0 ? read_data : in_data;
  end

  // every beat is written to the free slot and kept only if it missed the bypass
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data_q;
    logic [2:0]       entry_slice_q;

    bisf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_ptr_q[k]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q  <= in_data;
      entry_slice_q <= in_slice;
    end

    assign store_data[k]  = entry_data_q;
    assign store_slice[k] = entry_slice_q;
  end

  // per-slice credits
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credits_next[s] = credits_q[s] + CREDIT_BITS'(credit_in_q[s]) - CREDIT_BITS'(out_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      credit_ok_q <= '0;
      for (int s = 0; s < 8; s++) begin
        credits_q[s] <= '0;
      end
    end else begin
      credit_in_q <= slice_credit;
      for (int s = 0; s < 8; s++) begin
        credits_q[s]   <= credits_next[s];
        credit_ok_q[s] <= credits_next[s] != '0;
      end
    end
  end

  // a beat in the port register ahead of in_ was sent on one of the DEPTH
  // credits, so head, store and that register never hold more than DEPTH
  bisf_top_credit_return #(
    .INITIAL (DEPTH)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .freed  (pop),
    .credit (in_credit)
  );

  // a beat that misses the bypass finds a free store entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(keep_input && stored_q == COUNT_BITS'(STORE) && !take_stored))
        else $error("ingress store overrun");
    end
  end

endmodule
