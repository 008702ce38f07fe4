`timescale 1ns/1ps

// STATUS reads younger than the handshake allows
module status_age_watch (
  input wire ring_clk
);

  // A read returns a snapshot taken before the ring edge that first sampled the request, and the
  // two synchronizer flops and the copy register lie between that edge and the read.
  localparam int RING_CYCLES = 3;
  localparam int MARGIN_CYCLES = 2;

  realtime last_edge = -1.0;
  int minimum_age = 0;
  longint handled;
  logic [31:0] value;

  always @(posedge ring_clk) begin
    if (last_edge >= 0.0 && minimum_age == 0)
      minimum_age = int'(RING_CYCLES * ($realtime - last_edge) / bge_engine_tb.period_ns) - MARGIN_CYCLES;
    last_edge = $realtime;
    handled = bge_engine_tb.cycle;

    // Judge the read 0.5 ns past the edge. At 1 ns the bench moves status_now on to the next read,
    // and after the last read of a case the run may end within that ring cycle.
    #0.5;
    value = bge_engine_tb.ring_out_data[31:0];

    // The second status_matches looks only at cycles at least minimum_age old. The reset value 0x2
    // is left to the bench, which accepts it from any cycle of the window with a reset.
    if (bge_engine_tb.ring.status_now && minimum_age > 0 && bge_engine_tb.ring_out_valid === 1'b1
        && value != 32'h2 && bge_engine_tb.status_matches(handled, value)
        && !bge_engine_tb.status_matches(handled - minimum_age + 1, value))
      bge_engine_tb.fail($sformatf("%m: STATUS read at cycle %0d gives %h, younger than %0d cycles",
                                   handled, value, minimum_age));
  end

endmodule

bind bge_engine_tb status_age_watch status_age (.ring_clk(ring_clk));
