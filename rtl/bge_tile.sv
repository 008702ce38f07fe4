module bge_tile
  import bge_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              tile_row,
  input  logic                                    scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]             scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]             scan_out,
  input  logic [8*TILE_PE_ROWS-1:0]               grad_west_data,
  input  logic [GRAD_TAG_BITS*TILE_PE_ROWS-1:0]   grad_west_tag,
  output logic [8*TILE_PE_ROWS-1:0]               grad_east_data,
  output logic [GRAD_TAG_BITS*TILE_PE_ROWS-1:0]   grad_east_tag,
  input  logic [8*TILE_PE_COLUMNS-1:0]            act_north_data,
  input  logic [ACT_TAG_BITS*TILE_PE_COLUMNS-1:0] act_north_tag,
  output logic [8*TILE_PE_COLUMNS-1:0]            act_south_data,
  output logic [ACT_TAG_BITS*TILE_PE_COLUMNS-1:0] act_south_tag,
  input  logic [32*TILE_PE_COLUMNS-1:0]           psum_north_data,
  output logic [32*TILE_PE_COLUMNS-1:0]           psum_south_data,
  input  logic [32*TILE_PE_COLUMNS-1:0]           drain_north_data,
  input  logic [TILE_PE_COLUMNS-1:0]              drain_north_valid,
  output logic [32*TILE_PE_COLUMNS-1:0]           drain_south_data,
  output logic [TILE_PE_COLUMNS-1:0]              drain_south_valid
);

  localparam int LAST_ROW = TILE_PE_ROWS - 1;
  localparam int LAST_COLUMN = TILE_PE_COLUMNS - 1;

  logic reset;

  // lanes per pe position
  logic [7:0]               gradient_in_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [GRAD_TAG_BITS-1:0] gradient_in_tag [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [7:0]               gradient_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [GRAD_TAG_BITS-1:0] gradient_tag [TILE_PE_ROWS][TILE_PE_COLUMNS];

  logic [7:0]               activation_in_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [ACT_TAG_BITS-1:0]  activation_in_tag [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [7:0]               first_activation_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [ACT_TAG_BITS-1:0]  first_activation_tag [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [7:0]               second_activation_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [ACT_TAG_BITS-1:0]  second_activation_tag [TILE_PE_ROWS][TILE_PE_COLUMNS];

  logic [31:0]              partial_sum_in [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [31:0]              partial_sum_out [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [31:0]              drain_in_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic                     drain_in_valid [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic [31:0]              drain_out_data [TILE_PE_ROWS][TILE_PE_COLUMNS];
  logic                     drain_out_valid [TILE_PE_ROWS][TILE_PE_COLUMNS];

  // reset register
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign scan_out = '0;

  for (genvar j = 0; j < TILE_PE_ROWS; j++) begin : pe_row
    for (genvar k = 0; k < TILE_PE_COLUMNS; k++) begin : pe_column
      logic [7:0]               gradient;
      logic [GRAD_TAG_BITS-1:1] gradient_flags;
      logic                     gradient_valid;
      logic [7:0]               first_activation;
      logic [ACT_TAG_BITS-1:1]  first_activation_flags;
      logic                     first_activation_valid;
      logic [7:0]               second_activation;
      logic [ACT_TAG_BITS-1:1]  second_activation_flags;
      logic                     second_activation_valid;
      logic                     gradient_clk;
      logic                     first_activation_clk;
      logic                     second_activation_clk;

      // neighbors
      if (k == 0) begin : west_edge
        assign gradient_in_data[j][k] = grad_west_data[8*j +: 8];
        assign gradient_in_tag[j][k] = grad_west_tag[GRAD_TAG_BITS*j +: GRAD_TAG_BITS];
      end else begin : west_pe
        assign gradient_in_data[j][k] = gradient_data[j][k-1];
        assign gradient_in_tag[j][k] = gradient_tag[j][k-1];
      end

      if (j == 0) begin : north_edge
        assign activation_in_data[j][k] = act_north_data[8*k +: 8];
        assign activation_in_tag[j][k] = act_north_tag[ACT_TAG_BITS*k +: ACT_TAG_BITS];
        assign partial_sum_in[j][k] = psum_north_data[32*k +: 32];
        assign drain_in_data[j][k] = drain_north_data[32*k +: 32];
        assign drain_in_valid[j][k] = drain_north_valid[k];
      end else begin : north_pe
        assign activation_in_data[j][k] = second_activation_data[j-1][k];
        assign activation_in_tag[j][k] = second_activation_tag[j-1][k];
        assign partial_sum_in[j][k] = partial_sum_out[j-1][k];
        assign drain_in_data[j][k] = drain_out_data[j-1][k];
        assign drain_in_valid[j][k] = drain_out_valid[j-1][k];
      end

      // gradient register, shared by both pes
      clock_gate gradient_gate (
        .clk(clk),
        .enable(gradient_in_tag[j][k][GRAD_VALID] | reset),
        .test_enable(scan_en),
        .gated_clk(gradient_clk)
      );

      always_ff @(posedge gradient_clk) begin
        if (reset) begin
          gradient <= '0;
          gradient_flags <= '0;
        end else begin
          gradient <= gradient_in_data[j][k];
          gradient_flags <= gradient_in_tag[j][k][GRAD_TAG_BITS-1:1];
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          gradient_valid <= 1'b0;
        end else begin
          gradient_valid <= gradient_in_tag[j][k][GRAD_VALID];
        end
      end

      assign gradient_data[j][k] = gradient;
      assign gradient_tag[j][k] = {gradient_flags, gradient_valid};

      // activation lane, two registers per pe
      clock_gate first_activation_gate (
        .clk(clk),
        .enable(activation_in_tag[j][k][ACT_VALID] | reset),
        .test_enable(scan_en),
        .gated_clk(first_activation_clk)
      );

      always_ff @(posedge first_activation_clk) begin
        if (reset) begin
          first_activation <= '0;
          first_activation_flags <= '0;
        end else begin
          first_activation <= activation_in_data[j][k];
          first_activation_flags <= activation_in_tag[j][k][ACT_TAG_BITS-1:1];
        end
      end

      clock_gate second_activation_gate (
        .clk(clk),
        .enable(first_activation_valid | reset),
        .test_enable(scan_en),
        .gated_clk(second_activation_clk)
      );

      always_ff @(posedge second_activation_clk) begin
        if (reset) begin
          second_activation <= '0;
          second_activation_flags <= '0;
        end else begin
          second_activation <= first_activation;
          second_activation_flags <= first_activation_flags;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          first_activation_valid <= 1'b0;
          second_activation_valid <= 1'b0;
        end else begin
          first_activation_valid <= activation_in_tag[j][k][ACT_VALID];
          second_activation_valid <= first_activation_valid;
        end
      end

      assign first_activation_data[j][k] = first_activation;
      assign first_activation_tag[j][k] = {first_activation_flags, first_activation_valid};
      assign second_activation_data[j][k] = second_activation;
      assign second_activation_tag[j][k] = {second_activation_flags, second_activation_valid};

      // processing elements
      dgrad_pe dgrad (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .row({tile_row, 1'(j)}),
        .gradient(gradient_data[j][k]),
        .gradient_tag(gradient_tag[j][k]),
        .activation(first_activation_data[j][k]),
        .activation_tag(first_activation_tag[j][k]),
        .partial_sum_in(partial_sum_in[j][k]),
        .partial_sum_out(partial_sum_out[j][k])
      );

      wgrad_pe wgrad (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .row({tile_row, 1'(j)}),
        .gradient(gradient_data[j][k]),
        .gradient_tag(gradient_tag[j][k]),
        .activation(first_activation_data[j][k]),
        .drain_in_data(drain_in_data[j][k]),
        .drain_in_valid(drain_in_valid[j][k]),
        .drain_out_data(drain_out_data[j][k]),
        .drain_out_valid(drain_out_valid[j][k])
      );
    end
  end

  // east and south edges
  for (genvar j = 0; j < TILE_PE_ROWS; j++) begin : east_edge
    assign grad_east_data[8*j +: 8] = gradient_data[j][LAST_COLUMN];
    assign grad_east_tag[GRAD_TAG_BITS*j +: GRAD_TAG_BITS] = gradient_tag[j][LAST_COLUMN];
  end

  for (genvar k = 0; k < TILE_PE_COLUMNS; k++) begin : south_edge
    assign act_south_data[8*k +: 8] = second_activation_data[LAST_ROW][k];
    assign act_south_tag[ACT_TAG_BITS*k +: ACT_TAG_BITS] = second_activation_tag[LAST_ROW][k];
    assign psum_south_data[32*k +: 32] = partial_sum_out[LAST_ROW][k];
    assign drain_south_data[32*k +: 32] = drain_out_data[LAST_ROW][k];
    assign drain_south_valid[k] = drain_out_valid[LAST_ROW][k];
  end

endmodule
