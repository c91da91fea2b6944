`timescale 1ns/1ps
module alloc_tree_tb;

  logic [7:0] free_8;
  logic [31:0] free_32;
  logic [27:0] free_28;
  logic found_8;
  logic found_32;
  logic found_28;
  logic [2:0] index_8;
  logic [4:0] index_32;
  logic [4:0] index_28;

  bisf_alloc_tree #(.N(8)) u_tree_8 (
    .free  (free_8),
    .found (found_8),
    .index (index_8)
  );

  bisf_alloc_tree #(.N(32)) u_tree_32 (
    .free  (free_32),
    .found (found_32),
    .index (index_32)
  );

  bisf_alloc_tree #(.N(28)) u_tree_28 (
    .free  (free_28),
    .found (found_28),
    .index (index_28)
  );

  int errors;
  int checks;
  bit break_expect;

  // lowest set bit, or -1
  function automatic int lowest(input logic [31:0] vector, input int width);
    for (int i = 0; i < width; i++) begin
      if (vector[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check(input string what, input logic [31:0] vector, input int width, input logic got_found, input int got_index);
    int want;
    want = lowest(vector, width);
    if (break_expect && want >= 0) begin
      want = want ^ 1;
    end
    checks++;
    if (want < 0) begin
      if (got_found !== 1'b0) begin
        errors++;
        $display("mismatch %s: free %h found %b", what, vector, got_found);
      end
    end else if (got_found !== 1'b1 || got_index != want) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s: free %h found %b index %0d want %0d", what, vector, got_found, got_index, want);
      end
    end
  endtask

  // sparse vectors reach the high entries more often than uniform ones
  function automatic logic [31:0] random_vector();
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(3, 0))
      0: value = value & $urandom & $urandom;
      1: value = value & $urandom & $urandom & $urandom & $urandom;
      2: value = 32'(1) << $urandom_range(31, 0);
      default: value = value;
    endcase
    return value;
  endfunction

  initial begin
    break_expect = $test$plusargs("break");
    errors = 0;
    checks = 0;
    free_8 = '0;
    free_32 = '0;
    free_28 = '0;

    for (int v = 0; v < 256; v++) begin
      free_8 = 8'(v);
      #1;
      check("n8", 32'(free_8), 8, found_8, int'(index_8));
    end

    free_32 = '0;
    free_28 = '0;
    #1;
    check("n32", free_32, 32, found_32, int'(index_32));
    check("n28", 32'(free_28), 28, found_28, int'(index_28));
    for (int i = 0; i < 32; i++) begin
      free_32 = 32'(1) << i;
      free_28 = 28'(free_32);
      #1;
      check("n32", free_32, 32, found_32, int'(index_32));
      check("n28", 32'(free_28), 28, found_28, int'(index_28));
    end

    for (int n = 0; n < 20000; n++) begin
      free_32 = random_vector();
      free_28 = 28'(random_vector());
      #1;
      check("n32", free_32, 32, found_32, int'(index_32));
      check("n28", 32'(free_28), 28, found_28, int'(index_28));
    end

    $display("alloc_tree: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
