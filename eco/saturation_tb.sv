`timescale 1ns/1ps

module saturation_tb;

  localparam int SHIFTS = 65545;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        compare = 1'b0;
  logic [31:0] response = '0;
  logic [31:0] expected = '0;
  logic [31:0] mask = '0;
  logic        clear = 1'b0;
  logic        advance = 1'b0;
  logic        apply = 1'b0;
  logic [15:0] pattern = 16'd1;
  wire  [31:0] fail;
  wire  [5:0]  causes;
  wire         sts_fail;
  wire         sts_error;
  wire         first_held;
  wire  [31:0] first_at;
  wire  [31:0] first_miss;
  int          errors = 0;

  sth_compare dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .compare(compare),
    .response(response),
    .expected(expected),
    .mask(mask),
    .clear(clear),
    .events(6'd0),
    .advance(advance),
    .apply(apply),
    .pattern(pattern),
    .fail(fail),
    .causes(causes),
    .sts_fail(sts_fail),
    .sts_error(sts_error),
    .first_held(first_held),
    .first_at(first_at),
    .first_miss(first_miss)
  );

  always #0.5 clk = ~clk;

  // one shift every fourth cycle, as at the fastest stream rate; a miss on bit 0 at the given shifts
  task automatic shift(input bit miss, input bit with_clear);
    @(negedge clk);
    compare = 1'b1;
    advance = 1'b1;
    response = {31'd0, miss};
    clear = with_clear;
    @(negedge clk);
    compare = 1'b0;
    advance = 1'b0;
    response = '0;
    clear = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_record(input int pattern_number, input string when);
    if (!first_held || first_at !== {16'd0, 16'(pattern_number)} || first_miss !== 32'd1) begin
      $display("SATURATION FAIL %s: held %0b, FIRST_AT %08h, FIRST_MISS %08h, expected pattern %0d", when, first_held,
               first_at, first_miss, pattern_number);
      errors++;
    end
  endtask

  // with L = 1 every shift ends a pattern, so the n-th shift after the APPLY belongs to pattern n - 1
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    repeat (8) @(negedge clk);
    for (int n = 1; n <= SHIFTS; n++) begin
      shift(n == 65535, n == 65540);
      if (n == 65535) expect_record(65534, "at pattern 65534");
      if (n == 65539) expect_record(65534, "before the clear");
    end
    // the CLEAR at shift 65540 carried no miss, so the next miss, at pattern 65535, is the new record
    shift(1'b1, 1'b0);
    expect_record(65535, "at the top of the pattern count");
    shift(1'b0, 1'b1);
    repeat (3) shift(1'b0, 1'b0);
    shift(1'b1, 1'b0);
    expect_record(65535, "held at the top");
    if (errors == 0) $display("SATURATION PASS");
    $finish;
  end

endmodule
