module bge_engine
  import bge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [127:0]           op_data,

  output logic                   dg_valid,
  input  logic                   dg_ready,
  output logic [127:0]           dg_data,
  output logic                   dg_last,
  output logic                   dg_more,

  output logic                   wg_valid,
  input  logic                   wg_ready,
  output logic [127:0]           wg_data,
  output logic                   wg_last,

  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GRAD_LANE = 8 * TILE_PE_ROWS;
  localparam int GRAD_LANE_TAG = GRAD_TAG_BITS * TILE_PE_ROWS;
  localparam int ACT_LANE = 8 * TILE_PE_COLUMNS;
  localparam int ACT_LANE_TAG = ACT_TAG_BITS * TILE_PE_COLUMNS;
  localparam int SUM_LANE = 32 * TILE_PE_COLUMNS;

  logic                                compute_reset_n;
  logic                                reset;
  logic                                ring_reset_n;
  logic                                ring_reset;

  // sequencer, buffers and skew
  logic [1:0]                          buffer_enable;
  logic [1:0]                          buffer_write;
  logic [15:0]                         buffer_address;
  logic [7:0]                          weight_write;
  logic                                read_select;
  logic [GRAD_TAG_BITS-1:0]            lane_tag;
  logic                                inject;
  logic                                inject_buffer;
  logic [2:0]                          inject_row;
  logic [63:0]                         gradient_data;
  logic [8*PE_COLUMNS-1:0]             activation_data;
  logic [8*PE_COLUMNS-1:0]             weight_data;

  // array edges
  logic [8*PE_ROWS-1:0]                grad_data;
  logic [GRAD_TAG_BITS*PE_ROWS-1:0]    grad_tag;
  logic [8*PE_COLUMNS-1:0]             act_data;
  logic [ACT_TAG_BITS*PE_COLUMNS-1:0]  act_tag;
  logic [32*PE_COLUMNS-1:0]            psum_data;
  logic [32*PE_COLUMNS-1:0]            drain_data;
  logic [PE_COLUMNS-1:0]               drain_valid;

  // lanes between tiles, index 0 at the west and north edges
  logic [GRAD_LANE-1:0]                grad_lane_data [TILE_ROWS][TILE_COLUMNS + 1];
  logic [GRAD_LANE_TAG-1:0]            grad_lane_tag [TILE_ROWS][TILE_COLUMNS + 1];
  logic [ACT_LANE-1:0]                 act_lane_data [TILE_ROWS + 1][TILE_COLUMNS];
  logic [ACT_LANE_TAG-1:0]             act_lane_tag [TILE_ROWS + 1][TILE_COLUMNS];
  logic [SUM_LANE-1:0]                 psum_lane [TILE_ROWS + 1][TILE_COLUMNS];
  logic [SUM_LANE-1:0]                 drain_lane_data [TILE_ROWS + 1][TILE_COLUMNS];
  logic [TILE_PE_COLUMNS-1:0]          drain_lane_valid [TILE_ROWS + 1][TILE_COLUMNS];
  logic [TILE_SCAN_CHAINS-1:0]         scan_lane [TILE_ROWS + 1][TILE_COLUMNS];

  // status and bank control
  logic                                dg_final;
  logic                                dg_overrun;
  logic                                clear_overrun;
  logic [15:0]                         pass_count;
  logic                                pass_end;
  logic [3:0]                          pass_block;
  logic                                pass_close;
  logic                                pass_bank;
  logic [1:0]                          bank_closed;

  // resets
  synchronizer compute_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(compute_reset_n)
  );

  synchronizer ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  assign reset = ~compute_reset_n;
  assign ring_reset = ~ring_reset_n;

  // operand input and skew
  pass_sequencer sequencer (
    .clk(clk),
    .reset(reset),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_descriptor(op_data[15:0]),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .weight_write(weight_write),
    .read_select(read_select),
    .lane_tag(lane_tag),
    .inject(inject),
    .inject_buffer(inject_buffer),
    .inject_row(inject_row),
    .dg_ready(dg_ready),
    .dg_final(dg_final),
    .bank_closed(bank_closed),
    .pass_end(pass_end),
    .pass_block(pass_block),
    .pass_close(pass_close),
    .pass_bank(pass_bank),
    .pass_count(pass_count)
  );

  operand_buffers buffers (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .op_data(op_data),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .weight_write(weight_write),
    .read_select(read_select),
    .inject_buffer(inject_buffer),
    .inject_row(inject_row),
    .gradient_data(gradient_data),
    .activation_data(activation_data),
    .weight_data(weight_data)
  );

  gradient_skew skew (
    .clk(clk),
    .reset(reset),
    .gradient_data(gradient_data),
    .activation_data(activation_data),
    .weight_data(weight_data),
    .lane_tag(lane_tag),
    .inject(inject),
    .inject_row(inject_row),
    .grad_data(grad_data),
    .grad_tag(grad_tag),
    .act_data(act_data),
    .act_tag(act_tag)
  );

  // tile array, gradients west to east, everything else north to south
  for (genvar i = 0; i < TILE_ROWS; i++) begin : west_edge
    assign grad_lane_data[i][0] = grad_data[GRAD_LANE*i +: GRAD_LANE];
    assign grad_lane_tag[i][0] = grad_tag[GRAD_LANE_TAG*i +: GRAD_LANE_TAG];
  end

  for (genvar k = 0; k < TILE_COLUMNS; k++) begin : north_edge
    assign act_lane_data[0][k] = act_data[ACT_LANE*k +: ACT_LANE];
    assign act_lane_tag[0][k] = act_tag[ACT_LANE_TAG*k +: ACT_LANE_TAG];
    assign psum_lane[0][k] = '0;
    assign drain_lane_data[0][k] = '0;
    assign drain_lane_valid[0][k] = '0;
    assign scan_lane[0][k] = scan_in[TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS];
  end

  for (genvar i = 0; i < TILE_ROWS; i++) begin : row
    for (genvar k = 0; k < TILE_COLUMNS; k++) begin : column
      logic tile_reset_n;

      // one reset register beside each tile, so the reset reaches the tile pin within the tile's input budget
      always_ff @(posedge clk) begin
        tile_reset_n <= compute_reset_n;
      end

      bge_tile tile (
        .clk(clk),
        .rst_n(tile_reset_n),
        .tile_row(2'(i)),
        .scan_en(scan_en),
        .scan_in(scan_lane[i][k]),
        .scan_out(scan_lane[i+1][k]),
        .grad_west_data(grad_lane_data[i][k]),
        .grad_west_tag(grad_lane_tag[i][k]),
        .grad_east_data(grad_lane_data[i][k+1]),
        .grad_east_tag(grad_lane_tag[i][k+1]),
        .act_north_data(act_lane_data[i][k]),
        .act_north_tag(act_lane_tag[i][k]),
        .act_south_data(act_lane_data[i+1][k]),
        .act_south_tag(act_lane_tag[i+1][k]),
        .psum_north_data(psum_lane[i][k]),
        .psum_south_data(psum_lane[i+1][k]),
        .drain_north_data(drain_lane_data[i][k]),
        .drain_north_valid(drain_lane_valid[i][k]),
        .drain_south_data(drain_lane_data[i+1][k]),
        .drain_south_valid(drain_lane_valid[i+1][k])
      );
    end
  end

  for (genvar k = 0; k < TILE_COLUMNS; k++) begin : south_edge
    assign psum_data[SUM_LANE*k +: SUM_LANE] = psum_lane[TILE_ROWS][k];
    assign drain_data[SUM_LANE*k +: SUM_LANE] = drain_lane_data[TILE_ROWS][k];
    assign drain_valid[TILE_PE_COLUMNS*k +: TILE_PE_COLUMNS] = drain_lane_valid[TILE_ROWS][k];
    assign scan_out[TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS] = scan_lane[TILE_ROWS][k];
  end

  // top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:PE_COLUMNS] = '0;

  // south strip and ring
  dgrad_output dgrad (
    .clk(clk),
    .reset(reset),
    .psum_data(psum_data),
    .row_tag(grad_tag[GRAD_TAG_BITS*(PE_ROWS-1) +: GRAD_TAG_BITS]),
    .dg_final(dg_final),
    .dg_ready(dg_ready),
    .clear_overrun(clear_overrun),
    .dg_valid(dg_valid),
    .dg_data(dg_data),
    .dg_last(dg_last),
    .dg_more(dg_more),
    .dg_overrun(dg_overrun)
  );

  weight_bank bank (
    .clk(clk),
    .reset(reset),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .pass_end(pass_end),
    .pass_block(pass_block),
    .pass_close(pass_close),
    .pass_bank(pass_bank),
    .bank_closed(bank_closed),
    .wg_valid(wg_valid),
    .wg_ready(wg_ready),
    .wg_data(wg_data),
    .wg_last(wg_last)
  );

  ring_node ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .reset(reset),
    .dg_overrun(dg_overrun),
    .pass_count(pass_count),
    .clear_overrun(clear_overrun)
  );

endmodule
