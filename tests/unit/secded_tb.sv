`timescale 1ns/1ps
module secded_tb;

  logic [52:0] data;
  logic [63:0] word;
  logic [63:0] error_mask;
  logic [63:0] received;
  logic [6:0] syndrome;
  logic [52:0] corrected;
  logic single;
  logic double;

  bisf_secded_encode u_encode (
    .data (data),
    .word (word)
  );

  assign received = word ^ error_mask;

  bisf_secded_check u_check (
    .word     (received),
    .syndrome (syndrome)
  );

  bisf_secded_correct u_correct (
    .word     (received),
    .syndrome (syndrome),
    .data     (corrected),
    .single   (single),
    .double   (double)
  );

  int errors;
  int checks;
  bit break_expect;

  task automatic expect_result(input string what, input logic [52:0] want_data, input bit want_single, input bit want_double);
    logic [52:0] want;
    want = want_data;
    if (break_expect) begin
      want[0] = ~want[0];
    end
    checks++;
    if (corrected !== want || single !== want_single || double !== want_double) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s: data %h mask %h got %h single %b double %b syndrome %b", what, data, error_mask, corrected, single, double, syndrome);
      end
    end
  endtask

  function automatic logic [52:0] random_data();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[52:0];
  endfunction

  initial begin
    break_expect = $test$plusargs("break");
    errors = 0;
    checks = 0;

    // clean words, the valid flag's four copies in the uncovered bits, and a flip there
    for (int n = 0; n < 200; n++) begin
      data = random_data();
      error_mask = '0;
      #1;
      if (word[63:60] !== {4{data[52:51] != 2'd0}}) begin
        errors++;
      end
      expect_result("clean", data, 1'b0, 1'b0);
      error_mask = 64'(1) << (60 + (n % 4));
      #1;
      expect_result("uncovered", data, 1'b0, 1'b0);
    end

    // every single-bit error
    for (int n = 0; n < 100; n++) begin
      data = (n == 0) ? '0 : (n == 1) ? '1 : random_data();
      for (int b = 0; b < 60; b++) begin
        error_mask = 64'(1) << b;
        #1;
        expect_result("single", data, 1'b1, 1'b0);
      end
    end

    // double-bit errors: every pair on a few words, random pairs on many
    for (int n = 0; n < 4; n++) begin
      data = random_data();
      for (int a = 0; a < 60; a++) begin
        for (int b = a + 1; b < 60; b++) begin
          error_mask = (64'(1) << a) | (64'(1) << b);
          #1;
          expect_result("double", word[52:0] ^ error_mask[52:0], 1'b0, 1'b1);
        end
      end
    end
    for (int n = 0; n < 5000; n++) begin
      int a;
      int b;
      data = random_data();
      a = $urandom_range(59, 0);
      b = (a + 1 + $urandom_range(58, 0)) % 60;
      error_mask = (64'(1) << a) | (64'(1) << b);
      #1;
      expect_result("double", word[52:0] ^ error_mask[52:0], 1'b0, 1'b1);
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
