`timescale 1ns/1ps

module bge_engine_reset_x_tb;
  import bge_pkg::*;

  localparam int RESET_CYCLES = 48;
  localparam int RESET_RING_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg op_valid = 1'b0;
  reg [127:0] op_data = 128'd0;
  reg dg_ready = 1'b1;
  reg wg_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [47:0] ring_in_data = 48'd0;
  reg scan_en = 1'b0;
  reg [SCAN_CHAINS-1:0] scan_in = '0;
  wire op_ready;
  wire dg_valid;
  wire [127:0] dg_data;
  wire dg_last;
  wire dg_more;
  wire wg_valid;
  wire [127:0] wg_data;
  wire wg_last;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  bge_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .dg_valid(dg_valid),
    .dg_ready(dg_ready),
    .dg_data(dg_data),
    .dg_last(dg_last),
    .dg_more(dg_more),
    .wg_valid(wg_valid),
    .wg_ready(wg_ready),
    .wg_data(wg_data),
    .wg_last(wg_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  integer cycle = 0;
  integer ring_cycle = 0;
  integer errors = 0;
  integer beat = 0;
  integer rows = 0;
  integer words = 0;
  integer packets = 0;
  reg [127:0] beats [0:8];
  wire [5:0] control = {op_ready, dg_valid, dg_last, dg_more, wg_valid, wg_last};

  // a four-row pass with weights, both gradients and a close
  initial begin
    beats[0] = {112'd0, 1'b1, 4'd3, 1'b1, 1'b1, 1'b1, 8'd3};
    beats[1] = {8{16'h3838}};
    beats[2] = {8{16'h38B8}};
    beats[3] = {8{16'h4030}};
    beats[4] = {8{16'h3840}};
    beats[5] = {{8{8'h38}}, {8{8'h3C}}};
    beats[6] = {{8{8'hB0}}, {8{8'h40}}};
    beats[7] = {{8{8'h44}}, {8{8'hBC}}};
    beats[8] = {{8{8'h30}}, {8{8'h35}}};
  end

  // compute side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (op_valid && op_ready === 1'b1)
      beat <= beat + 1;
    if (dg_valid === 1'b1)
      rows <= rows + 1;
    if (wg_valid === 1'b1 && wg_ready)
      words <= words + 1;
  end

  always @(negedge clk) begin
    rst_n <= cycle >= RESET_CYCLES;
    op_valid <= cycle > RESET_CYCLES && beat < 9;
    op_data <= beats[beat < 9 ? beat : 0];
    if (cycle >= SETTLE_CYCLES) begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("RESET_X FAIL cycle %0d: control outputs %b", cycle, control);
      end else if (cycle <= RESET_CYCLES + 1 && control !== 6'd0) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("RESET_X FAIL cycle %0d: control outputs %b during reset", cycle, control);
      end
    end
    if (cycle == RUN_CYCLES) begin
      if (beat != 9 || rows != 4 || words != 16 || packets != 2)
        $display("RESET_X FAIL %0d beats, %0d rows, %0d words, %0d ring packets", beat, rows, words, packets);
      else if (errors == 0)
        $display("RESET_X PASS");
      $finish;
    end
  end

  // ring side
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid === 1'b1)
      packets <= packets + 1;
  end

  always @(negedge ring_clk) begin
    ring_rst_n <= ring_cycle >= RESET_RING_CYCLES;
    ring_in_valid <= ring_cycle == RESET_RING_CYCLES + 4 || ring_cycle == RESET_RING_CYCLES + 20;
    ring_in_data <= ring_cycle == RESET_RING_CYCLES + 4 ? 48'h0_0000_0000 : 48'h2_0000_0000;
    if (ring_cycle >= SETTLE_CYCLES) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        errors = errors + 1;
        $display("RESET_X FAIL ring cycle %0d: ring_out_valid %b", ring_cycle, ring_out_valid);
      end else if (ring_cycle <= RESET_RING_CYCLES + 1 && ring_out_valid !== 1'b0) begin
        errors = errors + 1;
        $display("RESET_X FAIL ring cycle %0d: ring_out_valid %b during reset", ring_cycle, ring_out_valid);
      end
    end
  end

endmodule
