module dgrad_output
  import bge_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [32*PE_COLUMNS-1:0]   psum_data,
  input  logic [GRAD_TAG_BITS-1:0]   row_tag,
  input  logic                       dg_final,
  input  logic                       dg_ready,
  input  logic                       clear_overrun,
  output logic                       dg_valid,
  output logic [127:0]               dg_data,
  output logic                       dg_last,
  output logic                       dg_more,
  output logic                       dg_overrun
);

  // the row tag is taken at the input of pe row 7, PE_COLUMNS + 4 cycles before dg_valid
  localparam int TAG_STAGES = PE_COLUMNS + 3;

  logic [1:0]  tag_pipeline [TAG_STAGES];
  logic        present;
  logic        present_last;
  logic [15:0] rounded [PE_COLUMNS];

  // tag pipeline, bit 0 a dg row and bit 1 its last row
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < TAG_STAGES; k++) begin
        tag_pipeline[k] <= '0;
      end
    end else begin
      tag_pipeline[0][0] <= row_tag[GRAD_VALID] & row_tag[GRAD_DG];
      tag_pipeline[0][1] <= row_tag[GRAD_VALID] & row_tag[GRAD_DG] & row_tag[GRAD_LAST];
      for (int k = 1; k < TAG_STAGES; k++) begin
        tag_pipeline[k] <= tag_pipeline[k - 1];
      end
    end
  end

  assign present = tag_pipeline[TAG_STAGES-1][0];
  assign present_last = tag_pipeline[TAG_STAGES-1][1];

  always_ff @(posedge clk) begin
    if (reset) begin
      dg_valid <= 1'b0;
      dg_last <= 1'b0;
      dg_more <= 1'b0;
      dg_overrun <= 1'b0;
    end else begin
      dg_valid <= present;
      dg_last <= present_last;
      dg_more <= present_last & ~dg_final;
      dg_overrun <= (dg_valid & ~dg_ready) | (dg_overrun & ~clear_overrun);
    end
  end

  // column c: rounding register and PE_COLUMNS - 1 - c more, the last one drives dg_data
  for (genvar c = 0; c < PE_COLUMNS; c++) begin : column
    localparam int DEPTH = PE_COLUMNS - c;

    logic [15:0] stage [DEPTH];

    bf16_rounder rounder (
      .value(psum_data[32*c +: 32]),
      .rounded(rounded[c])
    );

    if (DEPTH == 1) begin : output_only
      always_ff @(posedge clk) begin
        if (reset) begin
          stage[0] <= '0;
        end else begin
          stage[0] <= present ? rounded[c] : 16'd0;
        end
      end
    end else begin : deskew
      always_ff @(posedge clk) begin
        if (reset) begin
          for (int k = 0; k < DEPTH; k++) begin
            stage[k] <= '0;
          end
        end else begin
          stage[0] <= rounded[c];
          for (int k = 1; k < DEPTH - 1; k++) begin
            stage[k] <= stage[k - 1];
          end
          stage[DEPTH-1] <= present ? stage[DEPTH-2] : 16'd0;
        end
      end
    end

    assign dg_data[16*c +: 16] = stage[DEPTH-1];
  end

  if (PE_COLUMNS < 8) begin : upper_columns
    assign dg_data[127:16*PE_COLUMNS] = '0;
  end

endmodule
