module bf16_rounder_tb;

  localparam int Depth = 1 << 17;

  logic [47:0] vectors [Depth];
  string       path;
  int          count;
  int          errors;
  logic [31:0] value;
  logic [15:0] rounded;
  logic [15:0] expected;

  bf16_rounder dut (
    .value(value),
    .rounded(rounded)
  );

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/fp_bf16.hex";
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
      {value, expected} = vectors[i];
      #1;
      if (rounded !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: %h gave %h, expected %h", value, rounded, expected);
        end
      end
    end

    $display("bf16_rounder: %0d vectors, %0d mismatches", count, errors);
    if (count == 0 || errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
