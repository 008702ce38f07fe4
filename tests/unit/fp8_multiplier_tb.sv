module fp8_multiplier_tb;

  localparam int Depth = 1 << 17;

  logic [47:0] vectors [Depth];
  string       path;
  int          count;
  int          errors;
  logic [7:0]  gradient;
  logic [7:0]  operand;
  logic [31:0] product;
  logic [31:0] expected;

  fp8_multiplier dut (
    .gradient(gradient),
    .operand(operand),
    .product(product)
  );

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/fp_mul.hex";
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
    for (int i = 0; i < count; i++) begin
      {gradient, operand, expected} = vectors[i];
      #1;
      if (product !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: %h x %h gave %h, expected %h", gradient, operand, product, expected);
        end
      end
    end

    $display("fp8_multiplier: %0d vectors, %0d mismatches", count, errors);
    if (count == 0 || errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
