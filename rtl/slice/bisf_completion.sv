module bisf_completion (
  input  logic             clk,
  input  logic             rst_n,

  // write-done completions after beat 1 of the commit
  input  logic             done_push,
  input  logic [11:0]      done_id,
  input  logic [15:0]      done_tag,
  output logic [2:0]       done_count,

  // read trackers whose filter update is done
  input  logic [7:0]       read_ready,
  input  logic [7:0][3:0]  read_host,
  input  logic [7:0][15:0] read_tag,
  output logic             pick_valid,
  output logic [5:0]       pick_index,
  output logic             free_valid,
  output logic [5:0]       free_index,

  input  logic             grant,
  input  logic             grant_q,
  output logic             cpl_req,
  output logic             cpl_valid,
  output logic             cpl_kind,
  output logic [11:0]      cpl_id,
  output logic [15:0]      cpl_tag,
  output logic             busy
);

  // write-done queue
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [11:0] queue_id [4];
  logic [15:0] queue_tag [4];
  logic queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      done_count <= '0;
    end else begin
      if (done_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (queue_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      done_count <= done_count + 3'(done_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (done_push) begin
      queue_id[write_ptr] <= done_id;
      queue_tag[write_ptr] <= done_tag;
    end
  end

  // completion head; writes and reads take turns when both wait
  logic head_valid;
  logic head_kind;
  logic [11:0] head_id;
  logic [15:0] head_tag;
  logic [2:0] head_slot;
  logic prefer_read;
  logic read_found;
  logic [2:0] read_slot;
  logic load;
  logic take_read;

  bisf_alloc_tree #(
    .N (8)
  ) u_read_pick (
    .free  (read_ready),
    .found (read_found),
    .index (read_slot)
  );

  assign load = ~head_valid | grant_q;
  assign take_read = load & read_found & (prefer_read | (done_count == '0));
  assign queue_pop = load & (done_count != '0) & ~take_read;
  assign pick_valid = take_read;
  assign pick_index = {3'b100, read_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      if (take_read | queue_pop) begin
        head_valid <= 1'b1;
        prefer_read <= ~take_read;
      end else if (grant_q) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      head_kind <= 1'b1;
      head_id <= {8'd0, read_host[read_slot]};
      head_tag <= read_tag[read_slot];
      head_slot <= read_slot;
    end else if (queue_pop) begin
      head_kind <= 1'b0;
      head_id <= queue_id[read_ptr];
      head_tag <= queue_tag[read_ptr];
    end
  end

  // request; a grant in flight is subtracted
  logic [1:0] items;

  assign items = 2'(head_valid) + 2'((done_count != '0) | (|read_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_req <= 1'b0;
    end else begin
      cpl_req <= (items == 2'd2) | ((items != 2'd0) & ~grant & ~grant_q);
    end
  end

  assign busy = head_valid | (done_count != '0);

  // bus register; a read tracker is freed once its completion leaves
  logic send;

  assign send = grant_q & head_valid;
  assign free_valid = send & head_kind;
  assign free_index = {3'b100, head_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_kind <= 1'b0;
      cpl_id <= '0;
      cpl_tag <= '0;
    end else if (send) begin
      cpl_valid <= 1'b1;
      cpl_kind <= head_kind;
      cpl_id <= head_id;
      cpl_tag <= head_tag;
    end else begin
      cpl_valid <= 1'b0;
      cpl_kind <= 1'b0;
      cpl_id <= '0;
      cpl_tag <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_q & ~head_valid)) else $error("completion grant with nothing to send");
      assert (!(done_push & (done_count == 3'd4) & ~queue_pop)) else $error("write-done queue overflow");
    end
  end

endmodule
