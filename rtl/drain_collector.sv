module drain_collector
  import bge_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [PE_COLUMNS*32-1:0] drain_data,
  input  logic [PE_COLUMNS-1:0]   drain_valid,
  input  logic                    take,
  input  logic                    take_high,
  output logic [127:0]            word
);

  logic [31:0] low_value [4];
  logic [31:0] high_value [4];
  logic        take_low;
  logic        take_upper;

  assign take_low = take & ~take_high;
  assign take_upper = take & take_high;

  // lane j carries column j in the low words and column j + 4 in the high words
  for (genvar lane = 0; lane < 4; lane++) begin : lanes

    // low columns, taken 3 to 6 cycles after arrival
    if (lane < PE_COLUMNS) begin : low
      localparam int Aligned = lane + lane % 2;
      localparam int Depth = 3 - Aligned / 2;

      logic [31:0] arrival_data;
      logic        arrival_valid;
      logic        shift;
      logic [31:0] stage [Depth];

      // odd columns are delayed one cycle, so every low chain shifts on the same parity as take
      if (lane % 2 == 1) begin : align
        always_ff @(posedge clk) begin
          if (reset) begin
            arrival_data <= '0;
            arrival_valid <= 1'b0;
          end else begin
            arrival_data <= drain_data[32 * lane +: 32];
            arrival_valid <= drain_valid[lane];
          end
        end
      end else begin : direct
        assign arrival_data = drain_data[32 * lane +: 32];
        assign arrival_valid = drain_valid[lane];
      end

      assign shift = arrival_valid | take_low;

      always_ff @(posedge clk) begin
        if (reset) begin
          for (int i = 0; i < Depth; i++) begin
            stage[i] <= '0;
          end
        end else if (shift) begin
          stage[0] <= arrival_data;
          for (int i = 1; i < Depth; i++) begin
            stage[i] <= stage[i - 1];
          end
        end
      end

      assign low_value[lane] = stage[Depth - 1];
    end else begin : low_absent
      assign low_value[lane] = '0;
    end

    // high columns hold all rows until the high words are taken
    if (lane + 4 < PE_COLUMNS) begin : high
      logic        shift;
      logic [31:0] stage [PE_ROWS];

      assign shift = drain_valid[lane + 4] | take_upper;

      always_ff @(posedge clk) begin
        if (reset) begin
          for (int i = 0; i < PE_ROWS; i++) begin
            stage[i] <= '0;
          end
        end else if (shift) begin
          stage[0] <= drain_data[32 * (lane + 4) +: 32];
          for (int i = 1; i < PE_ROWS; i++) begin
            stage[i] <= stage[i - 1];
          end
        end
      end

      assign high_value[lane] = stage[PE_ROWS - 1];
    end else begin : high_absent
      assign high_value[lane] = '0;
    end

  end

  // word assembly
  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (take_low) begin
          word[32 * lane +: 32] <= low_value[lane];
        end else if (take_upper) begin
          word[32 * lane +: 32] <= high_value[lane];
        end else begin
          word[32 * lane +: 32] <= '0;
        end
      end
    end
  end

endmodule
