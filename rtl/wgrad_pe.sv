module wgrad_pe
  import bge_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [2:0]               row,
  input  logic [7:0]               gradient,
  input  logic [GRAD_TAG_BITS-1:0] gradient_tag,
  input  logic [7:0]               activation,
  input  logic [31:0]              drain_in_data,
  input  logic                     drain_in_valid,
  output logic [31:0]              drain_out_data,
  output logic                     drain_out_valid
);

  logic        row_valid;
  logic        row_first;
  logic        row_last;
  logic [31:0] multiplier_product;
  logic [31:0] product;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic        merge;
  logic        merge_stage;
  logic        merge_done;
  logic [31:0] addend;
  logic [31:0] loop_sum;
  logic [31:0] sum;
  logic [31:0] total;

  logic [3:0]  hold_count;
  logic        hold;
  logic [31:0] upper_data;
  logic        upper_valid;

  logic        product_clk;
  logic        adder_clk;
  logic        total_clk;
  logic        upper_clk;
  logic        lower_clk;

  assign row_valid = gradient_tag[GRAD_VALID] & gradient_tag[GRAD_WG];
  assign row_first = row_valid & gradient_tag[GRAD_FIRST];
  assign row_last = row_valid & gradient_tag[GRAD_LAST];

  // clock gates, forced on in reset
  clock_gate product_gate (
    .clk(clk),
    .enable(row_valid | reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate adder_gate (
    .clk(clk),
    .enable(product_valid | stage_valid | merge | reset),
    .test_enable(scan_en),
    .gated_clk(adder_clk)
  );

  clock_gate total_gate (
    .clk(clk),
    .enable(stage_last | reset),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  // no hold term on the upper data, because the pe above holds in the same
  // cycles and its lower register is empty then
  clock_gate upper_gate (
    .clk(clk),
    .enable(merge_done | drain_in_valid | reset),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  clock_gate lower_gate (
    .clk(clk),
    .enable((upper_valid & ~hold) | reset),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  // product
  fp8_multiplier multiplier (
    .gradient(gradient),
    .operand(activation),
    .product(multiplier_product)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product <= '0;
    end else begin
      product <= multiplier_product;
    end
  end

  // row tags beside the adder
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      merge <= 1'b0;
      merge_stage <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      product_valid <= row_valid;
      product_first <= row_first;
      product_last <= row_last;
      stage_valid <= product_valid | merge;
      stage_first <= product_first;
      stage_last <= product_last;
      merge <= stage_last;
      merge_stage <= merge;
      merge_done <= merge_stage;
    end
  end

  // the first two rows of a pass take +0 in place of the loop sum, to avoid
  // carrying anything over from the previous pass or from reset
  assign addend = merge ? total : product;
  assign loop_sum = (product_first | stage_first) ? '0 : sum;

  fp32_adder adder (
    .clk(adder_clk),
    .reset(reset),
    .a(addend),
    .b(loop_sum),
    .sum(sum)
  );

  // slot b total, +0 for a one-row pass
  always_ff @(posedge total_clk) begin
    if (reset | stage_first) begin
      total <= '0;
    end else begin
      total <= sum;
    end
  end

  // drain hold, 2 x (7 - row) cycles after the merge load
  assign hold = |hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (merge_done) begin
      hold_count <= {~row, 1'b0};
    end else if (hold) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // drain registers
  always_ff @(posedge upper_clk) begin
    if (reset) begin
      upper_data <= '0;
    end else if (merge_done) begin
      upper_data <= sum;
    end else begin
      upper_data <= drain_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
    end else if (merge_done) begin
      upper_valid <= 1'b1;
    end else if (!hold) begin
      upper_valid <= drain_in_valid;
    end
  end

  always_ff @(posedge lower_clk) begin
    if (reset) begin
      drain_out_data <= '0;
    end else begin
      drain_out_data <= upper_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_out_valid <= 1'b0;
    end else if (!hold) begin
      drain_out_valid <= upper_valid;
    end
  end

endmodule
