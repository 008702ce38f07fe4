module gradient_skew
  import bge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [63:0]                          gradient_data,
  input  logic [8*PE_COLUMNS-1:0]              activation_data,
  input  logic [8*PE_COLUMNS-1:0]              weight_data,
  input  logic [GRAD_TAG_BITS-1:0]             lane_tag,
  input  logic                                 inject,
  input  logic [2:0]                           inject_row,
  output logic [8*PE_ROWS-1:0]                 grad_data,
  output logic [GRAD_TAG_BITS*PE_ROWS-1:0]     grad_tag,
  output logic [8*PE_COLUMNS-1:0]              act_data,
  output logic [ACT_TAG_BITS*PE_COLUMNS-1:0]   act_tag
);

  localparam int GRAD_DEPTH = 2 * (PE_ROWS - 1);
  localparam int ACT_DEPTH = PE_COLUMNS - 1;

  logic [ACT_TAG_BITS-1:0]  activation_tag;
  logic [GRAD_TAG_BITS-1:0] grad_tag_chain [GRAD_DEPTH + 1];
  logic [ACT_TAG_BITS-1:0]  act_tag_chain [ACT_DEPTH + 1];

  // activation items carry row 0, weights carry their row
  always_comb begin
    activation_tag = '0;
    if (lane_tag[GRAD_VALID]) begin
      activation_tag[ACT_VALID] = 1'b1;
    end else if (inject) begin
      activation_tag[ACT_VALID] = 1'b1;
      activation_tag[ACT_WEIGHT] = 1'b1;
      activation_tag[ACT_ROW_LSB +: 3] = inject_row;
    end
  end

  // tags are the same in every row and column of a slot, so one chain per lane is tapped
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k <= GRAD_DEPTH; k++) begin
        grad_tag_chain[k] <= '0;
      end
      for (int k = 0; k <= ACT_DEPTH; k++) begin
        act_tag_chain[k] <= '0;
      end
    end else begin
      grad_tag_chain[0] <= lane_tag;
      for (int k = 1; k <= GRAD_DEPTH; k++) begin
        grad_tag_chain[k] <= grad_tag_chain[k - 1];
      end
      act_tag_chain[0] <= activation_tag;
      for (int k = 1; k <= ACT_DEPTH; k++) begin
        act_tag_chain[k] <= act_tag_chain[k - 1];
      end
    end
  end

  // row r: stage 0 and 2r more registers
  for (genvar r = 0; r < PE_ROWS; r++) begin : row
    logic [7:0] stage [2*r + 1];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int k = 0; k <= 2*r; k++) begin
          stage[k] <= '0;
        end
      end else begin
        stage[0] <= gradient_data[8*r +: 8];
        for (int k = 1; k <= 2*r; k++) begin
          stage[k] <= stage[k - 1];
        end
      end
    end

    assign grad_data[8*r +: 8] = stage[2*r];
    assign grad_tag[GRAD_TAG_BITS*r +: GRAD_TAG_BITS] = grad_tag_chain[2*r];
  end

  // column c: stage 0 and c more registers, weights replace buffer data at stage 0
  for (genvar c = 0; c < PE_COLUMNS; c++) begin : column
    logic [7:0] stage [c + 1];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int k = 0; k <= c; k++) begin
          stage[k] <= '0;
        end
      end else begin
        stage[0] <= lane_tag[GRAD_VALID] ? activation_data[8*c +: 8] : weight_data[8*c +: 8];
        for (int k = 1; k <= c; k++) begin
          stage[k] <= stage[k - 1];
        end
      end
    end

    assign act_data[8*c +: 8] = stage[c];
    assign act_tag[ACT_TAG_BITS*c +: ACT_TAG_BITS] = act_tag_chain[c];
  end

endmodule
