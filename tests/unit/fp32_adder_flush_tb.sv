module fp32_adder_flush_tb;

  localparam int Cases = 16;

  logic        clk;
  logic        reset;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [95:0] cases [Cases];
  int          errors;

  fp32_adder dut (
    .clk(clk),
    .reset(reset),
    .a(a),
    .b(b),
    .sum(sum)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    // differences below 2^-126 keep the sign of the exact sum
    cases[0] = {32'h00c0_0000, 32'h8080_0000, 32'h0000_0000};
    cases[1] = {32'h80c0_0000, 32'h0080_0000, 32'h8000_0000};
    cases[2] = {32'h0080_0001, 32'h8080_0000, 32'h0000_0000};
    cases[3] = {32'h8080_0001, 32'h0080_0000, 32'h8000_0000};
    cases[4] = {32'h00ff_ffff, 32'h8080_0000, 32'h0000_0000};
    cases[5] = {32'h0100_0000, 32'h8080_0001, 32'h0000_0000};
    cases[6] = {32'h8100_0000, 32'h0080_0001, 32'h8000_0000};
    cases[7] = {32'h8100_0001, 32'h0100_0000, 32'h8000_0000};

    // exactly 2^-126 survives
    cases[8] = {32'h0100_0000, 32'h8080_0000, 32'h0080_0000};
    cases[9] = {32'h8100_0000, 32'h0080_0000, 32'h8080_0000};

    // subnormal operands read as zero of the same sign
    cases[10] = {32'h0000_0001, 32'h0000_0001, 32'h0000_0000};
    cases[11] = {32'h8000_0001, 32'h8040_0000, 32'h8000_0000};
    cases[12] = {32'h8000_0001, 32'h0000_0001, 32'h0000_0000};
    cases[13] = {32'h007f_ffff, 32'h3f80_0000, 32'h3f80_0000};
    cases[14] = {32'h807f_ffff, 32'h0080_0000, 32'h0080_0000};
    cases[15] = {32'h0080_0000, 32'h0080_0000, 32'h0100_0000};

    errors = 0;
    reset = 1'b1;
    a = '0;
    b = '0;
    @(posedge clk);
    #1;
    reset = 1'b0;

    for (int i = 0; i <= Cases; i++) begin
      if (i < Cases) begin
        a = cases[i][95:64];
        b = cases[i][63:32];
      end
      @(posedge clk);
      #1;
      if (i >= 1 && sum !== cases[i - 1][31:0]) begin
        errors++;
        $display("mismatch: %h + %h gave %h, expected %h", cases[i - 1][95:64], cases[i - 1][63:32], sum, cases[i - 1][31:0]);
      end
    end

    $display("fp32_adder flush: %0d cases, %0d mismatches", Cases, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
