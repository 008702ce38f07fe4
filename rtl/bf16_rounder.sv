module bf16_rounder (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        nan;
  logic        round_up;
  logic [15:0] incremented;

  assign nan = &value[30:23] & |value[22:0];

  // nearest even on bit 16
  assign round_up = value[15] & (value[16] | |value[14:0]);
  assign incremented = value[31:16] + {15'd0, round_up};

  assign rounded = nan ? 16'h7fc0 : incremented;

endmodule
