module dgrad_pe
  import bge_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [2:0]               row,
  input  logic [7:0]               gradient,
  input  logic [GRAD_TAG_BITS-1:0] gradient_tag,
  input  logic [7:0]               activation,
  input  logic [ACT_TAG_BITS-1:0]  activation_tag,
  input  logic [31:0]              partial_sum_in,
  output logic [31:0]              partial_sum_out
);

  logic        weight_match;
  logic        swap;
  logic        row_valid;
  logic [7:0]  shadow_weight;
  logic [7:0]  active_weight;
  logic [7:0]  weight;
  logic [31:0] multiplier_product;
  logic [31:0] product;
  logic        product_valid;
  logic        stage_valid;

  logic        shadow_clk;
  logic        active_clk;
  logic        product_clk;
  logic        adder_clk;

  assign weight_match = activation_tag[ACT_VALID] & activation_tag[ACT_WEIGHT] & (activation_tag[ACT_ROW_LSB +: 3] == row);
  assign swap = gradient_tag[GRAD_VALID] & gradient_tag[GRAD_SWAP];
  assign row_valid = gradient_tag[GRAD_VALID] & gradient_tag[GRAD_DG];

  // clock gates, forced on in reset
  clock_gate shadow_gate (
    .clk(clk),
    .enable(weight_match | reset),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  clock_gate active_gate (
    .clk(clk),
    .enable(swap | reset),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  clock_gate product_gate (
    .clk(clk),
    .enable(row_valid | reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate adder_gate (
    .clk(clk),
    .enable(product_valid | stage_valid | reset),
    .test_enable(scan_en),
    .gated_clk(adder_clk)
  );

  // weights
  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_weight <= '0;
    end else begin
      shadow_weight <= activation;
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_weight <= '0;
    end else begin
      active_weight <= shadow_weight;
    end
  end

  // the swap row already multiplies with the new weight
  assign weight = swap ? shadow_weight : active_weight;

  // product
  fp8_multiplier multiplier (
    .gradient(gradient),
    .operand(weight),
    .product(multiplier_product)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product <= '0;
    end else begin
      product <= multiplier_product;
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      product_valid <= row_valid;
      stage_valid <= product_valid;
    end
  end

  // partial sum
  fp32_adder adder (
    .clk(adder_clk),
    .reset(reset),
    .a(partial_sum_in),
    .b(product),
    .sum(partial_sum_out)
  );

endmodule
