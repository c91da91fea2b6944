module bisf_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  slice_idle,
  input  logic [7:0]  slice_init_done,
  output logic [7:0]  idle,
  output logic [7:0]  init_done,
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic [15:0] cycles,
  output logic        bist_hold,
  output logic        init_req,
  output logic        bist_sel,
  output logic        bist_en,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clear
);

  // cycles for accepted work to drain before idle is sampled
  localparam logic [4:0] DRAIN_LAST = 5'd31;
  // the last read is compared three cycles after it leaves the command register
  localparam logic [4:0] FLUSH_LAST = 5'd2;
  // cycles before init_done is watched, longer than the slices take to drop it
  localparam logic [4:0] SETTLE_LAST = 5'd15;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_MARCH,
    ST_FLUSH,
    ST_INIT,
    ST_SETTLE,
    ST_WAIT
  } state_t;

  state_t      state_q;
  logic [7:0]  idle_q;
  logic [7:0]  init_done_q;
  logic        running_q;
  logic        done_q;
  logic        refused_q;
  logic [4:0]  wait_q;
  logic [15:0] count_q;
  logic [15:0] count_next;
  logic [15:0] cycles_q;
  logic        background_q;
  logic [2:0]  element_q;
  logic [7:0]  index_q;
  logic        phase_q;
  logic        two_ops;
  logic        op_write;
  logic        op_data;
  logic        op_down;
  logic        address_done;
  logic        element_done;
  logic        march_done;
  logic        hold_q;
  logic        init_req_q;
  logic        bist_sel_q;
  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        bg_q;
  logic        data_q;
  logic        cmp_q;
  logic        clear_q;

  // slice status, taken across the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q      <= '0;
      init_done_q <= '0;
    end else begin
      idle_q      <= slice_idle;
      init_done_q <= slice_init_done;
    end
  end

  // march: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign two_ops      = element_q != 3'd0 && element_q != 3'd5;
  assign op_write     = element_q == 3'd0 || (two_ops && phase_q);
  assign op_data      = element_q[0] ? phase_q : two_ops && !phase_q;
  assign op_down      = element_q == 3'd3 || element_q == 3'd4;
  assign address_done = !two_ops || phase_q;
  assign element_done = address_done && index_q == 8'hff;
  assign march_done   = element_done && element_q == 3'd5 && background_q;

  // run time from the request to the last compare, saturating
  assign count_next = count_q == 16'hffff ? count_q : count_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= ST_IDLE;
      running_q    <= 1'b0;
      done_q       <= 1'b0;
      refused_q    <= 1'b0;
      wait_q       <= '0;
      count_q      <= '0;
      cycles_q     <= '0;
      background_q <= 1'b0;
      element_q    <= '0;
      index_q      <= '0;
      phase_q      <= 1'b0;
      hold_q       <= 1'b0;
      init_req_q   <= 1'b0;
      bist_sel_q   <= 1'b0;
      clear_q      <= 1'b0;
    end else begin
      init_req_q <= 1'b0;
      clear_q    <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            state_q   <= ST_DRAIN;
            running_q <= 1'b1;
            done_q    <= 1'b0;
            refused_q <= 1'b0;
            hold_q    <= 1'b1;
            wait_q    <= '0;
            count_q   <= '0;
          end
        end
        ST_DRAIN: begin
          count_q <= count_next;
          wait_q  <= wait_q + 1'b1;
          if (wait_q == DRAIN_LAST) begin
            if (idle_q == 8'hff) begin
              state_q      <= ST_MARCH;
              bist_sel_q   <= 1'b1;
              clear_q      <= 1'b1;
              background_q <= 1'b0;
              element_q    <= '0;
              index_q      <= '0;
              phase_q      <= 1'b0;
            end else begin
              state_q   <= ST_IDLE;
              running_q <= 1'b0;
              refused_q <= 1'b1;
              hold_q    <= 1'b0;
            end
          end
        end
        ST_MARCH: begin
          count_q <= count_next;
          phase_q <= two_ops && !phase_q;
          if (address_done) begin
            index_q <= index_q + 1'b1;
          end
          if (element_done) begin
            element_q <= element_q == 3'd5 ? 3'd0 : element_q + 1'b1;
          end
          if (element_done && element_q == 3'd5) begin
            background_q <= 1'b1;
          end
          if (march_done) begin
            state_q <= ST_FLUSH;
            wait_q  <= '0;
          end
        end
        ST_FLUSH: begin
          count_q <= count_next;
          wait_q  <= wait_q + 1'b1;
          if (wait_q == FLUSH_LAST) begin
            state_q    <= ST_INIT;
            cycles_q   <= count_next;
            bist_sel_q <= 1'b0;
          end
        end
        ST_INIT: begin
          state_q    <= ST_SETTLE;
          init_req_q <= 1'b1;
          wait_q     <= '0;
        end
        ST_SETTLE: begin
          wait_q <= wait_q + 1'b1;
          if (wait_q == SETTLE_LAST) begin
            state_q <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (init_done_q == 8'hff) begin
            state_q   <= ST_IDLE;
            running_q <= 1'b0;
            done_q    <= 1'b1;
            hold_q    <= 1'b0;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // command register, one operation per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q   <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= '0;
      bg_q   <= 1'b0;
      data_q <= 1'b0;
      cmp_q  <= 1'b0;
    end else if (state_q == ST_MARCH) begin
      en_q   <= 1'b1;
      we_q   <= op_write;
      addr_q <= op_down ? ~index_q : index_q;
      bg_q   <= background_q;
      data_q <= op_data;
      cmp_q  <= !op_write;
    end else begin
      en_q   <= 1'b0;
      we_q   <= 1'b0;
      cmp_q  <= 1'b0;
    end
  end

  assign idle       = idle_q;
  assign init_done  = init_done_q;
  assign running    = running_q;
  assign done       = done_q;
  assign refused    = refused_q;
  assign cycles     = cycles_q;
  assign bist_hold  = hold_q;
  assign init_req   = init_req_q;
  assign bist_sel   = bist_sel_q;
  assign bist_en    = en_q;
  assign bist_we    = we_q;
  assign bist_addr  = addr_q;
  assign bist_bg    = bg_q;
  assign bist_data  = data_q;
  assign bist_cmp   = cmp_q;
  assign bist_clear = clear_q;

endmodule
