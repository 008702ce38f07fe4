module fp8_multiplier (
  input  logic [7:0]  gradient,
  input  logic [7:0]  operand,
  output logic [31:0] product
);

  logic       gradient_normal;
  logic [1:0] gradient_fraction;
  logic [1:0] gradient_shift;
  logic [4:0] gradient_scale;
  logic       gradient_zero;
  logic       gradient_infinity;
  logic       gradient_nan;

  logic       operand_normal;
  logic [2:0] operand_fraction;
  logic [1:0] operand_shift;
  logic [3:0] operand_scale;
  logic       operand_zero;
  logic       operand_nan;

  logic       sign;
  logic [6:0] partial_0;
  logic [6:0] partial_1;
  logic [6:0] partial_2;
  logic [6:0] significand;
  logic [5:0] fraction;
  logic [7:0] exponent_low;
  logic [7:0] exponent_high;
  logic [7:0] exponent;

  // e5m2 gradient, subnormals normalized here
  assign gradient_normal = |gradient[6:2];
  assign gradient_scale = gradient_normal ? gradient[6:2] : 5'd1;
  assign gradient_zero = ~|gradient[6:0];
  assign gradient_infinity = &gradient[6:2] & ~|gradient[1:0];
  assign gradient_nan = &gradient[6:2] & |gradient[1:0];

  always_comb begin
    if (gradient_normal) begin
      gradient_fraction = gradient[1:0];
      gradient_shift = 2'd0;
    end else if (gradient[1]) begin
      gradient_fraction = {gradient[0], 1'b0};
      gradient_shift = 2'd1;
    end else begin
      gradient_fraction = 2'b00;
      gradient_shift = 2'd2;
    end
  end

  // e4m3 operand, no infinity
  assign operand_normal = |operand[6:3];
  assign operand_scale = operand_normal ? operand[6:3] : 4'd1;
  assign operand_zero = ~|operand[6:0];
  assign operand_nan = &operand[6:0];

  always_comb begin
    if (operand_normal) begin
      operand_fraction = operand[2:0];
      operand_shift = 2'd0;
    end else if (operand[2]) begin
      operand_fraction = {operand[1:0], 1'b0};
      operand_shift = 2'd1;
    end else if (operand[1]) begin
      operand_fraction = {operand[0], 2'b00};
      operand_shift = 2'd2;
    end else begin
      operand_fraction = 3'b000;
      operand_shift = 2'd3;
    end
  end

  assign sign = gradient[7] ^ operand[7];

  // 1.ff x 1.fff, the product lies in [1, 4)
  assign partial_0 = gradient_fraction[0] ? {3'b000, 1'b1, operand_fraction} : 7'd0;
  assign partial_1 = gradient_fraction[1] ? {2'b00, 1'b1, operand_fraction, 1'b0} : 7'd0;
  assign partial_2 = {1'b0, 1'b1, operand_fraction, 2'b00};
  assign significand = partial_0 + partial_1 + partial_2;
  assign fraction = significand[6] ? significand[5:0] : {significand[4:0], 1'b0};

  // the product has 5 fraction bits and the two biases add to 22, so the
  // fp32 exponent is the sum of the positions plus 127 - 22 = 105
  assign exponent_low = {3'b000, gradient_scale} + {4'b0000, operand_scale} + 8'd105 - {6'd0, gradient_shift} - {6'd0, operand_shift};
  assign exponent_high = exponent_low + 8'd1;
  assign exponent = significand[6] ? exponent_high : exponent_low;

  // result select
  always_comb begin
    if (gradient_nan | operand_nan | (gradient_infinity & operand_zero)) begin
      product = 32'h7fc0_0000;
    end else if (gradient_infinity) begin
      product = {sign, 8'hff, 23'd0};
    end else if (gradient_zero | operand_zero) begin
      product = {sign, 31'd0};
    end else begin
      product = {sign, exponent, fraction, 17'd0};
    end
  end

endmodule
