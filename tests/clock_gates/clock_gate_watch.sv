// idle tail of the engine bench
module clock_gate_tail (
  input wire clk
);

  // the cases end 120 cycles after the model's last event, so this tail carries no operand
  localparam int QUIET_CYCLES = 64;

  bit quiet = 1'b0;
  bit reached = 1'b0;
  int watched = 0;

  always @(posedge clk) begin
    longint start;
    logic [95:0] record;
    start = bge_engine_tb.segment_start[bge_engine_tb.segment];
    record = bge_engine_tb.segment_table[bge_engine_tb.segment];
    quiet <= bge_engine_tb.segment == bge_engine_tb.segment_count - 1 && start >= 0
             && record[95:64] == bge_engine_tb.UNBOUNDED
             && bge_engine_tb.cycle >= start + longint'(record[31:0]) - QUIET_CYCLES;
    if (quiet)
      reached <= 1'b1;
  end

  final
    if (reached && watched == 0)
      $display("BENCH FAIL no clock gate watched in the idle tail");

endmodule

// a clock gate pulsing in the idle tail
module clock_gate_watch (
  input wire gated_clk
);

  int edges = 0;

  always @(posedge bge_engine_tb.tail.quiet)
    bge_engine_tb.tail.watched++;

  always @(posedge gated_clk)
    if (bge_engine_tb.tail.quiet) begin
      edges++;
      if (edges == 1)
        bge_engine_tb.fail($sformatf("%m: gated clock pulses with no pass in flight"));
    end

endmodule

bind bge_engine_tb clock_gate_tail tail (.clk(clk));

// Gate simulation flattens the cells of a netlist, so clock gates inside a netlist have no
// instance to bind and go unwatched there. The RTL and the mutant runs keep every cell.
bind ICGx1_ASAP7_75t_R clock_gate_watch watch (.gated_clk(GCLK));
