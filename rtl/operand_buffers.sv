module operand_buffers
  import bge_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [127:0]              op_data,
  input  logic [1:0]                buffer_enable,
  input  logic [1:0]                buffer_write,
  input  logic [15:0]               buffer_address,
  input  logic [7:0]                weight_write,
  input  logic                      read_select,
  input  logic                      inject_buffer,
  input  logic [2:0]                inject_row,
  output logic [63:0]               gradient_data,
  output logic [8*PE_COLUMNS-1:0]   activation_data,
  output logic [8*PE_COLUMNS-1:0]   weight_data
);

  logic [63:0]             gradient_read [2];
  logic [63:0]             activation_read [2];
  logic [8*PE_COLUMNS-1:0] weights [2][PE_ROWS];

  for (genvar k = 0; k < 2; k++) begin : buffer
    sram_256x64 gradient_macro (
      .clk(clk),
      .enable(buffer_enable[k]),
      .write(buffer_write[k]),
      .address(buffer_address[8*k +: 8]),
      .write_data(op_data[63:0]),
      .read_data(gradient_read[k])
    );

    sram_256x64 activation_macro (
      .clk(clk),
      .enable(buffer_enable[k]),
      .write(buffer_write[k]),
      .address(buffer_address[8*k +: 8]),
      .write_data(op_data[127:64]),
      .read_data(activation_read[k])
    );
  end

  assign gradient_data = gradient_read[read_select];
  assign activation_data = activation_read[read_select][8*PE_COLUMNS-1:0];

  // weight beat j holds rows 2j and 2j+1, one clock gate per beat
  for (genvar k = 0; k < 2; k++) begin : weight_buffer
    for (genvar j = 0; j < 4; j++) begin : beat
      logic                    gated_clk;
      logic [8*PE_COLUMNS-1:0] even_row;
      logic [8*PE_COLUMNS-1:0] odd_row;

      clock_gate gate (
        .clk(clk),
        .enable(weight_write[4*k + j] | reset),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          even_row <= '0;
          odd_row <= '0;
        end else begin
          even_row <= op_data[8*PE_COLUMNS-1:0];
          odd_row <= op_data[64 +: 8*PE_COLUMNS];
        end
      end

      assign weights[k][2*j] = even_row;
      assign weights[k][2*j + 1] = odd_row;
    end
  end

  // weight row for the lane
  always_comb begin
    weight_data = '0;
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < PE_ROWS; r++) begin
        if (inject_buffer == 1'(k) && inject_row == 3'(r)) begin
          weight_data = weight_data | weights[k][r];
        end
      end
    end
  end

endmodule
