module bisf_sf_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_hold,
  input  logic         init_busy,

  // tracker candidate: an update or a retry
  input  logic         cand_valid,
  input  logic [5:0]   cand_index,
  input  logic         cand_update,
  input  logic [42:0]  cand_line,
  input  logic [2:0]   cand_way,
  input  logic [52:0]  cand_word,
  input  logic         cand_dec,
  output logic         take_cand,

  // host read queue head
  input  logic         hrd_valid,
  input  logic [42:0]  hrd_line,
  input  logic         read_alloc_valid,
  input  logic [5:0]   read_alloc_index,
  output logic         take_hrd,

  // request queue head
  input  logic         req_valid,
  input  logic         req_beat,
  input  logic [42:0]  req_line,
  input  logic [11:0]  req_rqid,
  input  logic [15:0]  req_tag,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_data,
  input  logic         write_alloc_valid,
  input  logic [5:0]   write_alloc_index,
  output logic         take_req,
  output logic         take_beat1,

  // payload and tracker SRAM writes
  input  logic         payload_busy,
  output logic         payload_write,
  output logic         payload_beat,
  output logic [4:0]   payload_slot,
  output logic [255:0] payload_data,
  output logic [45:0]  payload_meta,
  output logic         beat1_valid,
  output logic [5:0]   beat1_index,

  // later stages
  input  logic         fix,
  input  logic         block,
  input  logic         l3_valid,
  input  logic [7:0]   l3_set,
  input  logic         write_valid,
  input  logic [7:0]   write_set,

  // l1: the way access of the operation in the l0 register
  output logic         l1_fire,
  output logic         l1_lookup,
  output logic         l1_first,
  output logic [5:0]   l1_index,
  output logic [42:0]  l1_line,
  output logic [7:0]   l1_set,
  output logic [2:0]   l1_way,
  output logic [52:0]  l1_word,
  output logic         l1_dec,
  input  logic [39:0]  l1_pred,
  input  logic [7:0]   l1_victim,
  output logic         tail_set_valid,
  output logic [39:0]  tail_clear,
  output logic         update_done_valid,

  // l1 register, read in l2
  output logic         l2_valid,
  output logic         l2_read,
  output logic [5:0]   l2_index,
  output logic [34:0]  l2_tag,
  output logic [7:0]   l2_set,
  output logic [39:0]  l2_pred,
  output logic [7:0]   l2_victim,

  output logic         busy
);

  function automatic logic [7:0] set_of(input logic [15:0] line);
    set_of = line[7:0] ^ line[15:8];
  endfunction

  // l0 register
  logic s1_valid;
  logic s1_lookup;
  logic s1_first;
  logic [5:0] s1_index;
  logic [42:0] s1_line;
  logic [7:0] s1_set;
  logic [2:0] s1_way;
  logic [52:0] s1_word;
  logic s1_dec;

  // set lock: one operation per set from l0 to its end
  function automatic logic locked(input logic [7:0] set,
                                  input logic a_valid, input logic [7:0] a_set,
                                  input logic b_valid, input logic [7:0] b_set,
                                  input logic c_valid, input logic [7:0] c_set,
                                  input logic d_valid, input logic [7:0] d_set);
    locked = (a_valid & (a_set == set)) | (b_valid & (b_set == set))
           | (c_valid & (c_set == set)) | (d_valid & (d_set == set));
  endfunction

  logic cand_locked;
  logic hrd_locked;
  logic req_locked;

  assign cand_locked = locked(set_of(cand_line[15:0]), s1_valid, s1_set, l2_valid, l2_set, l3_valid, l3_set, write_valid, write_set);
  assign hrd_locked = locked(set_of(hrd_line[15:0]), s1_valid, s1_set, l2_valid, l2_set, l3_valid, l3_set, write_valid, write_set);
  assign req_locked = locked(set_of(req_line[15:0]), s1_valid, s1_set, l2_valid, l2_set, l3_valid, l3_set, write_valid, write_set);

  // l0 arbitration: tracker work first, then the queues in turn
  logic l0_open;
  logic cand_ok;
  logic hrd_ok;
  logic req_ok;
  logic prefer_read;

  assign l1_fire = s1_valid & ~fix & ~init_busy & ~write_valid;
  assign l0_open = ~fix & ~block & ~init_busy & (~s1_valid | l1_fire);
  assign cand_ok = l0_open & cand_valid & ~cand_locked;
  assign hrd_ok = l0_open & hrd_valid & read_alloc_valid & ~bist_hold & ~hrd_locked;
  assign req_ok = l0_open & req_valid & ~req_beat & write_alloc_valid & ~bist_hold & ~payload_busy & ~req_locked;

  assign take_cand = cand_ok;
  assign take_hrd = ~cand_ok & hrd_ok & (prefer_read | ~req_ok);
  assign take_req = ~cand_ok & req_ok & (~prefer_read | ~hrd_ok);
  assign take_beat1 = req_valid & req_beat & ~payload_busy & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read <= 1'b0;
    end else if (take_hrd) begin
      prefer_read <= 1'b0;
    end else if (take_req) begin
      prefer_read <= 1'b1;
    end
  end

  // l0 register
  logic load;

  assign load = take_cand | take_hrd | take_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (load) begin
      s1_valid <= 1'b1;
    end else if (l1_fire) begin
      s1_valid <= 1'b0;
    end
  end

  // an update's fields follow the candidate whenever the l0 register is free,
  // so their enable stays off the arbitration
  always_ff @(posedge clk) begin
    if (~s1_valid | l1_fire) begin
      s1_way <= cand_way;
      s1_word <= cand_word;
      s1_dec <= cand_dec;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      s1_lookup <= ~(take_cand & cand_update);
      s1_first <= ~take_cand;
      if (take_cand) begin
        s1_index <= cand_index;
        s1_line <= cand_line;
        s1_set <= set_of(cand_line[15:0]);
      end else if (take_hrd) begin
        s1_index <= read_alloc_index;
        s1_line <= hrd_line;
        s1_set <= set_of(hrd_line[15:0]);
      end else begin
        s1_index <= write_alloc_index;
        s1_line <= req_line;
        s1_set <= set_of(req_line[15:0]);
      end
    end
  end

  assign l1_lookup = s1_lookup;
  assign l1_first = s1_first;
  assign l1_index = s1_index;
  assign l1_line = s1_line;
  assign l1_set = s1_set;
  assign l1_way = s1_way;
  assign l1_word = s1_word;
  assign l1_dec = s1_dec;

  assign tail_set_valid = l1_fire & s1_lookup & s1_first;
  assign tail_clear = (l1_fire & s1_lookup) ? l1_pred : '0;
  assign update_done_valid = l1_fire & ~s1_lookup;

  // l1 register; it stands still while l3 corrects a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (!fix) begin
      l2_valid <= l1_fire & s1_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!fix && l1_fire && s1_lookup) begin
      l2_read <= s1_index[5];
      l2_index <= s1_index;
      l2_tag <= s1_line[42:8];
      l2_set <= s1_set;
      l2_pred <= l1_pred;
      l2_victim <= l1_victim;
    end
  end

  // payload SRAM: beat 0 with its l0 pass, beat 1 on its own
  logic [11:0] header_rqid;
  logic [1:0] header_tag;
  logic [4:0] header_slot;

  always_ff @(posedge clk) begin
    if (take_req) begin
      header_rqid <= req_rqid;
      header_tag <= req_tag[15:14];
      header_slot <= write_alloc_index[4:0];
    end
  end

  assign payload_write = take_req | take_beat1;
  assign payload_beat = take_beat1;
  assign payload_slot = take_beat1 ? header_slot : write_alloc_index[4:0];
  assign payload_data = req_data;
  assign payload_meta = take_beat1 ? {header_rqid, header_tag, req_mask} : {req_tag[13:0], req_mask};
  assign beat1_valid = take_beat1;
  assign beat1_index = {1'b0, header_slot};

  assign busy = s1_valid | l2_valid;

  // a write of l3 never meets a way access of l1
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_valid & write_valid & ~s1_lookup & ~fix)) else $error("l1 update meets an l3 write");
    end
  end

endmodule
