module bisf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TAKE = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] SEND_HEADER = 3'd4;
  localparam logic [2:0] SEND_DATA = 3'd5;

  logic [2:0] state;
  logic expect_data;
  logic forward_data;
  logic hold_write;
  logic [7:0] hold_addr;
  logic [15:0] hold_wdata;
  logic request_n_q;
  logic response_error;
  logic [15:0] response_data;
  logic out_valid;
  logic [15:0] out_data;

  logic ack_q;
  logic [15:0] held_rdata;
  logic held_error;

  // crossings from the core domain
  logic ack_seen;
  logic core_running;
  logic core_in_reset;

  bisf_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // the core's reset level keeps being sampled through a ring reset, so the
  // node knows the core's state in the first cycle after its own reset
  bisf_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // flit decode
  logic in_header;
  logic in_data;
  logic [1:0] in_kind;
  logic [3:0] in_hop;
  logic in_request;
  logic take;
  logic pass_header;
  logic pass_data;
  logic [15:0] passed_header;

  assign in_header = ring_in_valid & ~expect_data;
  assign in_data = ring_in_valid & expect_data;
  assign in_kind = ring_in_data[15:14];
  assign in_hop = ring_in_data[12:9];
  assign in_request = ~in_kind[1];

  // one packet travels at a time, so a flit that arrives while the node is
  // busy with its own packet is dropped
  assign take = in_header & (state == IDLE) & in_request & (in_hop == 4'd0);
  assign pass_header = in_header & (state == IDLE) & ~take;
  assign pass_data = in_data & forward_data;

  assign passed_header = in_request ? {ring_in_data[15:13], in_hop - 4'd1, ring_in_data[8:0]} : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      forward_data <= 1'b0;
    end else begin
      expect_data <= in_header;
      forward_data <= pass_header;
    end
  end

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
      request_n_q <= 1'b1;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            hold_write <= in_kind[0];
            hold_addr <= ring_in_data[7:0];
            state <= TAKE;
          end
        end
        TAKE: begin
          if (!in_data) begin
            state <= IDLE;
          end else if (core_in_reset) begin
            hold_wdata <= ring_in_data;
            response_error <= 1'b1;
            response_data <= '0;
            state <= RELEASE;
          end else begin
            hold_wdata <= ring_in_data;
            request_n_q <= 1'b0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            request_n_q <= 1'b1;
            response_error <= held_error;
            if (held_error) begin
              response_data <= '0;
            end else if (hold_write) begin
              response_data <= hold_wdata;
            end else begin
              response_data <= held_rdata;
            end
            state <= RELEASE;
          end else if (core_in_reset) begin
            request_n_q <= 1'b1;
            response_error <= 1'b1;
            response_data <= '0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (state == SEND_HEADER) begin
      out_valid <= 1'b1;
      out_data <= {1'b1, hold_write, response_error, 4'd0, 1'b0, hold_addr};
    end else if (state == SEND_DATA) begin
      out_valid <= 1'b1;
      out_data <= response_data;
    end else if (pass_header) begin
      out_valid <= 1'b1;
      out_data <= passed_header;
    end else if (pass_data) begin
      out_valid <= 1'b1;
      out_data <= ring_in_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= '0;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // core side
  logic idle_seen;
  logic armed;
  logic start;
  logic valid_q;

  // the request crosses active low, so the synchronizer's reset value reads
  // as a request and never as the low level that arms the core side
  bisf_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_n_q),
    .q     (idle_seen)
  );

  // a request still high from before a core reset must fall before it counts,
  // so an access is never made after a reset that it met
  assign start = armed & ~idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      valid_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (idle_seen) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      valid_q <= start;
      if (idle_seen) begin
        ack_q <= 1'b0;
      end else if (valid_q) begin
        ack_q <= 1'b1;
      end
    end
  end

  // held answer, never reset, so it stays stable while the ring samples it
  always_ff @(posedge clk) begin
    if (valid_q) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

  assign reg_valid = valid_q;
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
