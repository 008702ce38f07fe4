module fp32_adder_tb;

  localparam int Depth = 1 << 17;

  logic [95:0] vectors [Depth];
  string       path;
  int          count;
  int          errors;
  logic        clk;
  logic        reset;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] sum_swapped;
  logic [31:0] expected;

  fp32_adder dut (
    .clk(clk),
    .reset(reset),
    .a(a),
    .b(b),
    .sum(sum)
  );

  // operands swapped, the result must match bit for bit
  fp32_adder dut_swapped (
    .clk(clk),
    .reset(reset),
    .a(b),
    .b(a),
    .sum(sum_swapped)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input logic [95:0] vector);
    expected = vector[31:0];
    if (sum !== expected || sum_swapped !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch: %h + %h gave %h and %h, expected %h", vector[95:64], vector[63:32], sum, sum_swapped, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/fp_add.hex";
    end

    // all ones marks the end, it can never be a valid line
    for (int i = 0; i < Depth; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < Depth && vectors[count] !== '1) begin
      count++;
    end
    errors = 0;

    // load both stages, then one reset cycle must clear them
    a = 32'h3f80_0000;
    b = 32'h4000_0000;
    reset = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    reset = 1'b1;
    @(posedge clk);
    #1;
    reset = 1'b0;
    check({a, b, 32'h0000_0000});
    @(posedge clk);
    #1;
    check({a, b, 32'h0000_0000});
    @(posedge clk);
    #1;
    check({a, b, 32'h4040_0000});

    // one pair per cycle, result two cycles later
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
      @(posedge clk);
      #1;
      if (i >= 1) begin
        check(vectors[i - 1]);
      end
    end

    $display("fp32_adder: %0d vectors, %0d mismatches", count, errors);
    if (count == 0 || errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
