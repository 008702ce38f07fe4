module ring_node_tb;

  import bge_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    longint      start;
    logic [31:0] value;
  } status_t;

  typedef struct {
    longint time_written;
    logic   optional;
  } clear_t;

  logic                 ring_clk;
  logic                 ring_reset;
  logic                 ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic                 clk;
  logic                 reset;
  logic                 dg_overrun;
  logic [15:0]          pass_count;
  logic                 clear_overrun;

  ring_node dut (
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

  longint       ring_period;
  longint       clk_period;
  int           ring_cycles;
  int           errors;
  int           packets;
  int           status_reads;
  int           clear_writes;
  int           clear_pulses;
  int           compute_resets;
  int           ring_resets;
  longint       worst_status_age;
  longint       worst_clear_delay;
  logic         done;
  status_t      history [$];
  clear_t       clears [$];
  logic [31:0]  scratch_model;
  logic         expected_valid;
  logic [47:0]  expected_data;
  logic         expected_status;
  logic [47:0]  previous_in;
  logic         previous_in_valid;
  logic         previous_ring_reset;
  logic         compute_reset_active;
  longint       compute_reset_end;
  int           compute_reset_cycles;
  int           ring_reset_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // compute domain, status source and clear sink
  function automatic logic [31:0] status_value();
    return reset ? 32'h0000_0002 : {pass_count, 14'd0, 1'b0, dg_overrun};
  endfunction

  task automatic record_status();
    if (history.size() == 0 || history[$].value != status_value()) begin
      history.push_back('{start: $time, value: status_value()});
    end
  endtask

  // periods come from the plusargs read at time 0
  initial begin
    clk = 1'b0;
    #1;
    #(clk_period / 3);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // pulse check and the compute model, changed at the falling edge
  always @(negedge clk) begin
    if (!done) begin
      if (clear_overrun && !reset) begin
        clear_pulses++;
        if (clears.size() == 0) begin
          fail("clear pulse without a CONTROL write");
        end
        while (clears.size() > 0 && clears[0].time_written < $time) begin
          if (!clears[0].optional && $time - clears[0].time_written > worst_clear_delay) begin
            worst_clear_delay = $time - clears[0].time_written;
          end
          void'(clears.pop_front());
        end
      end
      for (int i = clears.size() - 1; i >= 0; i--) begin
        if ($time + clk_period - clears[i].time_written > 8 * ring_period) begin
          if (!clears[i].optional) begin
            fail("CONTROL clear not done within 8 ring_clk cycles");
          end
          clears.delete(i);
        end
      end

      if (reset) begin
        pass_count = '0;
        dg_overrun = 1'b0;
      end else begin
        if ($urandom_range(0, 40) == 0) begin
          pass_count = pass_count + 16'd1;
        end
        if (clear_overrun) begin
          dg_overrun = 1'b0;
        end else if ($urandom_range(0, 300) == 0) begin
          dg_overrun = 1'b1;
        end
      end

      // compute reset alone, now and then, at least four cycles
      compute_reset_cycles++;
      if (!reset && $urandom_range(0, 4000) == 0) begin
        reset = 1'b1;
        compute_reset_cycles = 0;
        compute_resets++;
        foreach (clears[i]) begin
          clears[i].optional = 1'b1;
        end
      end else if (reset && compute_reset_cycles >= 4 && $urandom_range(0, 30) == 0) begin
        reset = 1'b0;
        compute_reset_end = $time;
      end
      compute_reset_active = reset;
      record_status();
    end
  end

  // a STATUS value is good when the compute side held it at some time in the last 8 ring_clk cycles
  task automatic check_status(input logic [31:0] value);
    longint now;
    logic   found;
    now = $time;
    found = 1'b0;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (i < history.size() - 1 && history[i + 1].start <= now - 8 * ring_period) begin
        break;
      end
      if (history[i].value == value) begin
        found = 1'b1;
        if (i < history.size() - 1 && now - history[i + 1].start > worst_status_age) begin
          worst_status_age = now - history[i + 1].start;
        end
        break;
      end
    end
    if (!found) begin
      fail($sformatf("STATUS read %h, not held in the last 8 ring_clk cycles", value));
    end
    while (history.size() > 2 && history[1].start < now - 20 * ring_period) begin
      void'(history.pop_front());
    end
  endtask

  function automatic logic [47:0] random_packet();
    logic [47:0] packet;
    packet = 48'({$urandom, $urandom});
    packet[44] = ($urandom_range(0, 9) == 0);
    packet[42:36] = ($urandom_range(0, 2) == 0) ? 7'($urandom_range(1, 127)) : 7'd0;
    packet[35:32] = ($urandom_range(0, 4) == 0) ? 4'($urandom) : 4'($urandom_range(0, 3));
    if (packet[35:32] == 4'd3 && packet[43] && $urandom_range(0, 3) != 0) begin
      packet[0] = 1'b0;
    end
    return packet;
  endfunction

  // ring domain driver and checker
  initial begin
    longint now;
    if (!$value$plusargs("ring_period=%d", ring_period)) begin
      ring_period = 10000;
    end
    if (!$value$plusargs("clk_period=%d", clk_period)) begin
      clk_period = 1250;
    end
    if (!$value$plusargs("ring_cycles=%d", ring_cycles)) begin
      ring_cycles = 40000;
    end
    errors = 0;
    packets = 0;
    status_reads = 0;
    clear_writes = 0;
    clear_pulses = 0;
    compute_resets = 0;
    ring_resets = 0;
    worst_status_age = 0;
    worst_clear_delay = 0;
    done = 1'b0;
    scratch_model = '0;
    expected_valid = 1'b0;
    expected_data = '0;
    expected_status = 1'b0;
    ring_reset = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    reset = 1'b1;
    dg_overrun = 1'b0;
    pass_count = '0;
    compute_reset_cycles = 0;
    compute_reset_end = 0;
    ring_reset_cycles = 0;
    previous_ring_reset = 1'b1;

    repeat (6) @(negedge ring_clk);
    reset = 1'b0;
    compute_reset_end = $time;
    ring_reset = 1'b0;
    previous_ring_reset = 1'b0;
    repeat (10) @(negedge ring_clk);

    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      // inputs for this cycle
      ring_in_valid = ($urandom_range(0, 9) < 7);
      ring_in_data = ring_in_valid ? random_packet() : 48'($urandom);
      ring_reset_cycles++;
      if (!ring_reset && $urandom_range(0, 3000) == 0) begin
        ring_reset = 1'b1;
        ring_reset_cycles = 0;
        ring_resets++;
        foreach (clears[i]) begin
          clears[i].optional = 1'b1;
        end
      end else if (ring_reset && ring_reset_cycles >= 4 && $urandom_range(0, 5) == 0) begin
        ring_reset = 1'b0;
      end
      previous_in = ring_in_data;
      previous_in_valid = ring_in_valid;
      previous_ring_reset = ring_reset;

      @(posedge ring_clk);
      now = $time;

      // the reference for this packet, before the node sees it
      expected_status = 1'b0;
      if (previous_ring_reset) begin
        expected_valid = 1'b0;
        expected_data = '0;
      end else begin
        expected_valid = previous_in_valid;
        expected_data = previous_in_valid ? previous_in : '0;
        if (previous_in_valid && !previous_in[44]) begin
          if (previous_in[42:36] != 0) begin
            expected_data[42:36] = previous_in[42:36] - 1;
          end else begin
            expected_data[44] = 1'b1;
            if (previous_in[43]) begin
              if (previous_in[35:32] == 4'd1) begin
                scratch_model = previous_in[31:0];
              end else if (previous_in[35:32] == 4'd3 && previous_in[0]) begin
                clear_writes++;
                // the ring may still see the compute reset for up to 3 cycles after it ends
                clears.push_back('{time_written: now, optional: compute_reset_active || now - compute_reset_end < 3 * ring_period});
              end
            end else begin
              case (previous_in[35:32])
                4'd0: expected_data[31:0] = RING_ID;
                4'd1: expected_data[31:0] = scratch_model;
                4'd2: expected_status = 1'b1;
                default: expected_data[31:0] = '0;
              endcase
            end
          end
        end
      end
      if (previous_ring_reset) begin
        scratch_model = '0;
      end

      @(negedge ring_clk);
      packets += int'(ring_out_valid);
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      end else if (expected_status) begin
        status_reads++;
        if (ring_out_data[47:32] !== expected_data[47:32]) begin
          fail($sformatf("STATUS response header %h, expected %h", ring_out_data[47:32], expected_data[47:32]));
        end
        check_status(ring_out_data[31:0]);
      end else if (ring_out_data !== expected_data) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected_data));
      end
    end

    // let the last clears finish
    ring_in_valid = 1'b0;
    ring_reset = 1'b0;
    repeat (12) @(negedge ring_clk);
    done = 1'b1;
    foreach (clears[i]) begin
      if (!clears[i].optional) begin
        fail("CONTROL clear never done");
      end
    end

    $display("ring_node: ring %0d ps, clk %0d ps, %0d packets, %0d STATUS reads, %0d clears written, %0d pulses, %0d compute resets, %0d ring resets, worst STATUS age %0d ps, worst clear %0d ps",
      ring_period, clk_period, packets, status_reads, clear_writes, clear_pulses, compute_resets, ring_resets, worst_status_age, worst_clear_delay);
    if (errors != 0 || status_reads == 0 || clear_pulses == 0 || compute_resets == 0 || ring_resets == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
