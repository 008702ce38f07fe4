module engine_top_tb;
  import bge_pkg::*;

  localparam int COLUMNS = PE_COLUMNS;
  localparam int FIRST_DG = 20 + COLUMNS;
  localparam int MAX_PASSES = 256;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_CYCLES = 1 << 16;

  // ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   op_valid = 1'b0;
  logic                   op_ready;
  logic [127:0]           op_data = '0;
  logic                   dg_valid;
  logic                   dg_ready = 1'b1;
  logic [127:0]           dg_data;
  logic                   dg_last;
  logic                   dg_more;
  logic                   wg_valid;
  logic                   wg_ready = 1'b1;
  logic [127:0]           wg_data;
  logic                   wg_last;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
  always #5 ring_clk = ~ring_clk;

  // passes of the current scenario
  int          pass_total;
  int          pass_rows [MAX_PASSES];
  bit          pass_load [MAX_PASSES];
  bit          pass_dg [MAX_PASSES];
  bit          pass_wg [MAX_PASSES];
  int          pass_block [MAX_PASSES];
  bit          pass_close [MAX_PASSES];
  logic [7:0]  pass_gradient [MAX_PASSES][256][8];
  logic [7:0]  pass_activation [MAX_PASSES][256][8];
  logic [7:0]  pass_weight [MAX_PASSES][8][8];
  int          pass_first_beat [MAX_PASSES];
  int          pass_launch [MAX_PASSES];
  int          pass_weight_done [MAX_PASSES];
  int          pass_rows_done [MAX_PASSES];
  int          pass_end_seen [MAX_PASSES];

  // beat queue
  int           beat_total;
  logic [127:0] beat_data [MAX_BEATS];
  int           beat_pass [MAX_BEATS];
  int           beat_kind [MAX_BEATS];
  int           beat_cycle [MAX_BEATS];
  int           head;
  bit           transferred;
  int           gap_percent;
  int           hold_until;

  // consumers
  int  dg_policy;
  int  dg_low_until;
  bit  dg_open;
  int  wg_percent;
  bit  wg_hold;

  // per-cycle record
  int           cycle;
  bit           rec_dg_valid [MAX_CYCLES];
  logic [127:0] rec_dg_data [MAX_CYCLES];
  bit           rec_dg_last [MAX_CYCLES];
  bit           rec_dg_more [MAX_CYCLES];
  bit           rec_dg_ready [MAX_CYCLES];
  logic [1:0]   rec_bank_closed [MAX_CYCLES];
  bit           rec_op_ready [MAX_CYCLES];
  int           rec_head [MAX_CYCLES];
  int           launch_count;
  int           end_count;
  bit           recording;

  int binding [7];
  int errors;
  int checks;
  int scenario_errors;

  // number formats, values on a grid of halves so every sum is exact in fp32
  function automatic logic [7:0] e5m2(int halves);
    logic [7:0] code;
    int magnitude;
    magnitude = halves < 0 ? -halves : halves;
    case (magnitude)
      0: code = 8'h00;
      1: code = 8'h38;
      2: code = 8'h3c;
      3: code = 8'h3e;
      4: code = 8'h40;
      6: code = 8'h42;
      default: code = 8'h44;
    endcase
    return halves < 0 ? (code | 8'h80) : code;
  endfunction

  function automatic logic [7:0] e4m3(int halves);
    logic [7:0] code;
    int magnitude;
    magnitude = halves < 0 ? -halves : halves;
    case (magnitude)
      0: code = 8'h00;
      1: code = 8'h30;
      2: code = 8'h38;
      3: code = 8'h3c;
      4: code = 8'h40;
      6: code = 8'h44;
      default: code = 8'h48;
    endcase
    return halves < 0 ? (code | 8'h80) : code;
  endfunction

  function automatic int e5m2_halves(logic [7:0] code);
    int magnitude;
    case (code[6:0])
      7'h00: magnitude = 0;
      7'h38: magnitude = 1;
      7'h3c: magnitude = 2;
      7'h3e: magnitude = 3;
      7'h40: magnitude = 4;
      7'h42: magnitude = 6;
      default: magnitude = 8;
    endcase
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic int e4m3_halves(logic [7:0] code);
    int magnitude;
    case (code[6:0])
      7'h00: magnitude = 0;
      7'h30: magnitude = 1;
      7'h38: magnitude = 2;
      7'h3c: magnitude = 3;
      7'h40: magnitude = 4;
      7'h44: magnitude = 6;
      default: magnitude = 8;
    endcase
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic int random_halves();
    int pick;
    int values [7] = '{0, 1, 2, 3, 4, 6, 8};
    pick = values[$urandom_range(0, 6)];
    return $urandom_range(0, 1) ? -pick : pick;
  endfunction

  // quarters to fp32, then bf16 to nearest even
  function automatic logic [15:0] quarters_to_bf16(int quarters);
    logic [31:0] bits;
    int magnitude;
    int msb;
    logic [31:0] rounded;
    if (quarters == 0) begin
      return 16'h0000;
    end
    magnitude = quarters < 0 ? -quarters : quarters;
    msb = 0;
    for (int k = 0; k < 31; k++) begin
      if (magnitude >> k != 0) begin
        msb = k;
      end
    end
    bits[31] = quarters < 0;
    bits[30:23] = 8'(127 + msb - 2);
    bits[22:0] = 23'((magnitude << (23 - msb)) & 32'h7f_ffff);
    rounded = bits + 32'h7fff + {31'd0, bits[16]};
    return rounded[31:16];
  endfunction

  // stream building
  task automatic add_beat(logic [127:0] data, int index, int kind);
    beat_data[beat_total] = data;
    beat_pass[beat_total] = index;
    beat_kind[beat_total] = kind;
    beat_cycle[beat_total] = -1;
    beat_total++;
  endtask

  task automatic add_pass(int rows, bit load, bit dg, bit wg, int block, bit close);
    int index;
    logic [127:0] data;
    index = pass_total;
    pass_total++;
    pass_rows[index] = rows;
    pass_load[index] = load;
    pass_dg[index] = dg;
    pass_wg[index] = wg;
    pass_block[index] = block;
    pass_close[index] = close;
    pass_launch[index] = -1;
    pass_weight_done[index] = -1;
    pass_rows_done[index] = -1;
    pass_end_seen[index] = -1;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        pass_weight[index][r][c] = e4m3(random_halves());
      end
    end
    for (int b = 0; b < rows; b++) begin
      for (int k = 0; k < 8; k++) begin
        pass_gradient[index][b][k] = e5m2(random_halves());
        pass_activation[index][b][k] = e4m3(random_halves());
      end
    end

    data = '0;
    data[127:16] = {$urandom, $urandom, $urandom, 16'(($urandom))};
    data[7:0] = 8'(rows - 1);
    data[8] = load;
    data[9] = dg;
    data[10] = wg;
    data[14:11] = 4'(block);
    data[15] = close;
    pass_first_beat[index] = beat_total;
    add_beat(data, index, 0);
    if (load) begin
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 8; c++) begin
          data[8*c +: 8] = pass_weight[index][2*j][c];
          data[64 + 8*c +: 8] = pass_weight[index][2*j + 1][c];
        end
        add_beat(data, index, 1);
      end
    end
    for (int b = 0; b < rows; b++) begin
      for (int k = 0; k < 8; k++) begin
        data[8*k +: 8] = pass_gradient[index][b][k];
        data[64 + 8*k +: 8] = pass_activation[index][b][k];
      end
      add_beat(data, index, 2);
    end
  endtask

  // drive on the falling edge, sample on the rising edge
  always @(negedge clk) begin
    if (transferred) begin
      head++;
      transferred = 1'b0;
    end
    op_valid = 1'b0;
    if (head < beat_total && cycle >= hold_until && $urandom_range(0, 99) >= gap_percent) begin
      op_valid = 1'b1;
    end
    op_data = head < beat_total ? beat_data[head] : {4{$urandom}};

    // dg consumer: low only between passes, or on purpose when dg_policy is 2
    if (dg_policy == 0) begin
      dg_ready = 1'b1;
    end else if (dg_policy == 1) begin
      if (!dg_open && cycle >= dg_low_until) begin
        dg_open = 1'b1;
      end
      dg_ready = dg_open;
    end

    if (!wg_hold) begin
      wg_ready = $urandom_range(0, 99) < wg_percent;
    end
  end

  always @(posedge clk) begin
    if (recording) begin
      if (op_valid && op_ready) begin
        transferred = 1'b1;
        beat_cycle[head] = cycle;
        if (beat_kind[head] == 1) begin
          pass_weight_done[beat_pass[head]] = cycle;
        end
        if (beat_kind[head] == 2) begin
          pass_rows_done[beat_pass[head]] = cycle;
        end
      end

      rec_dg_valid[cycle] = dg_valid;
      rec_dg_data[cycle] = dg_data;
      rec_dg_last[cycle] = dg_last;
      rec_dg_more[cycle] = dg_more;
      rec_dg_ready[cycle] = dg_ready;
      rec_bank_closed[cycle] = dut.bank_closed;
      rec_op_ready[cycle] = op_ready;
      rec_head[cycle] = head;

      if (dg_valid && dg_ready && dg_last && !dg_more && dg_policy == 1) begin
        dg_open = 1'b0;
        dg_low_until = cycle + $urandom_range(1, 40);
      end

      if (dut.sequencer.reading && dut.sequencer.read_address == 8'd0) begin
        pass_launch[launch_count] = cycle;
        launch_count++;
      end

      if (dut.pass_end) begin
        while (end_count < pass_total && !pass_wg[end_count]) begin
          end_count++;
        end
        if (end_count < pass_total) begin
          pass_end_seen[end_count] = cycle;
          if (dut.pass_block != 4'(pass_block[end_count]) || dut.pass_close != pass_close[end_count]) begin
            fail($sformatf("pass %0d: pass_end carries block %0d close %0d", end_count, dut.pass_block, dut.pass_close));
          end
          end_count++;
        end
      end
      cycle++;
    end
  end

  function automatic void fail(string message);
    errors++;
    scenario_errors++;
    if (scenario_errors <= 12) begin
      $display("error: %s", message);
    end
  endfunction

  task automatic start_scenario(bit with_reset);
    pass_total = 0;
    beat_total = 0;
    head = 0;
    transferred = 1'b0;
    launch_count = 0;
    end_count = 0;
    scenario_errors = 0;
    hold_until = 0;
    dg_open = 1'b0;
    dg_low_until = 0;
    wg_hold = 1'b0;

    // compute reset, held for six cycles
    if (with_reset) begin
      recording = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
    end
    cycle = 0;
    recording = 1'b1;
  endtask

  task automatic run_until_done(int limit);
    int last_launch;
    while (cycle < limit) begin
      @(posedge clk);
      if (head >= beat_total && launch_count == pass_total) begin
        last_launch = pass_launch[pass_total - 1];
        if (cycle > last_launch + pass_rows[pass_total - 1] + 120) begin
          break;
        end
      end
    end
    if (launch_count != pass_total) begin
      fail($sformatf("only %0d of %0d passes launched in %0d cycles", launch_count, pass_total, limit));
    end
  endtask

  // every rule of the pass launch, and that no earlier cycle met them all
  function automatic bit rule_65(int index, int c);
    bit allowed;
    allowed = 1'b1;
    if (pass_dg[index]) begin
      if (c < 1 || !rec_dg_ready[c - 1]) begin
        allowed = 1'b0;
      end
      for (int x = c - 1; x <= c; x++) begin
        if (x >= 0 && x < cycle && rec_dg_valid[x] && rec_dg_last[x] && !rec_dg_more[x]) begin
          allowed = 1'b0;
        end
      end
    end
    return allowed;
  endfunction

  function automatic bit bank_busy(int index, int c, int bank);
    // a close into the bank counts from its launch until bank_closed falls again
    bit busy;
    busy = c >= 1 && rec_bank_closed[c - 1][bank];
    for (int p = 0; p < index; p++) begin
      if (pass_wg[p] && pass_close[p] && pass_launch[p] < c) begin
        int rise;
        int bank_of_p;
        bank_of_p = 0;
        for (int q = 0; q < p; q++) begin
          if (pass_wg[q] && pass_close[q]) begin
            bank_of_p = 1 - bank_of_p;
          end
        end
        if (bank_of_p == bank) begin
          rise = -1;
          for (int x = pass_launch[p]; x < c; x++) begin
            if (rec_bank_closed[x][bank]) begin
              rise = x;
              break;
            end
          end
          if (rise < 0) begin
            busy = 1'b1;
          end
        end
      end
    end
    return busy;
  endfunction

  task automatic check_launches();
    int previous;
    int bounds [5];
    int latest_wg_end;
    int bank;
    int bound;
    for (int q = 0; q < pass_total; q++) begin
      int r;
      r = pass_launch[q];
      if (r < 0) begin
        continue;
      end
      bank = 0;
      for (int p = 0; p < q; p++) begin
        if (pass_wg[p] && pass_close[p]) begin
          bank = 1 - bank;
        end
      end

      // rules 1 to 4 give a lower bound
      for (int k = 0; k < 5; k++) begin
        bounds[k] = -1;
      end
      bounds[0] = pass_rows_done[q] + 1;
      if (q > 0) begin
        previous = pass_launch[q - 1];
        bounds[1] = previous + pass_rows[q - 1] + (pass_wg[q - 1] ? 2 : 0);
        if (pass_load[q]) begin
          bounds[2] = previous + pass_rows[q - 1] + 8;
        end
      end
      if (pass_load[q]) begin
        bounds[3] = pass_weight_done[q] + 8;
      end
      latest_wg_end = -1;
      for (int p = 0; p < q; p++) begin
        if (pass_wg[p]) begin
          latest_wg_end = pass_launch[p] + 3 + pass_rows[p];
        end
      end
      if (pass_wg[q] && latest_wg_end >= 0) begin
        bounds[4] = latest_wg_end + 34 - 3 - pass_rows[q];
      end
      bound = -1;
      for (int k = 0; k < 5; k++) begin
        bound = larger(bound, bounds[k]);
      end
      if (r == bound) begin
        for (int k = 0; k < 5; k++) begin
          if (bounds[k] == bound) begin
            binding[k]++;
          end
        end
      end else if (r > bound) begin
        binding[pass_wg[q] && bank_busy(q, r - 1, bank) ? 5 : 6]++;
      end

      // rules 5 and 6 at the launch and before it
      if (r < bound) begin
        fail($sformatf("pass %0d launched in %0d, before its bound %0d", q, r, bound));
      end
      if (!rule_65(q, r)) begin
        fail($sformatf("pass %0d launched in %0d against rule 6", q, r));
      end
      if (pass_wg[q] && bank_busy(q, r, bank)) begin
        fail($sformatf("pass %0d launched in %0d into busy bank %0d", q, r, bank));
      end
      for (int c = bound; c < r; c++) begin
        if (rule_65(q, c) && !(pass_wg[q] && bank_busy(q, c, bank))) begin
          fail($sformatf("pass %0d launched in %0d, but could launch in %0d", q, r, c));
          break;
        end
      end
      checks++;

      // pass end in slot E
      if (pass_wg[q]) begin
        if (pass_end_seen[q] != r + 3 + pass_rows[q]) begin
          fail($sformatf("pass %0d: pass_end in %0d, expected %0d", q, pass_end_seen[q], r + 3 + pass_rows[q]));
        end
      end
    end
  endtask

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // data gradients, timing, tags and zero outputs
  task automatic check_dgrad(bit expect_loss);
    logic [127:0] expected;
    logic [7:0]   weights [8][8];
    bit           expected_valid [MAX_CYCLES];
    for (int t = 0; t < cycle; t++) begin
      expected_valid[t] = 1'b0;
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        weights[r][c] = 8'h00;
      end
    end

    for (int q = 0; q < pass_total; q++) begin
      int t;
      if (pass_load[q]) begin
        weights = pass_weight[q];
      end
      if (!pass_dg[q] || pass_launch[q] < 0) begin
        continue;
      end
      for (int b = 0; b < pass_rows[q]; b++) begin
        bit more;
        t = pass_launch[q] + FIRST_DG + b;
        if (t >= cycle) begin
          fail($sformatf("pass %0d row %0d beyond the run", q, b));
          break;
        end
        expected = '0;
        for (int c = 0; c < COLUMNS; c++) begin
          int quarters;
          quarters = 0;
          for (int r = 0; r < 8; r++) begin
            quarters += e5m2_halves(pass_gradient[q][b][r]) * e4m3_halves(weights[r][c]);
          end
          expected[16*c +: 16] = quarters_to_bf16(quarters);
        end
        more = 1'b0;
        for (int p = q + 1; p < pass_total; p++) begin
          if (pass_dg[p] && pass_launch[p] >= 0 && pass_launch[p] < t) begin
            more = 1'b1;
          end
        end
        expected_valid[t] = 1'b1;
        if (!rec_dg_valid[t]) begin
          fail($sformatf("pass %0d row %0d: no dg_valid in cycle %0d", q, b, t));
        end else if (rec_dg_data[t] !== expected) begin
          fail($sformatf("pass %0d row %0d: dg_data %h, expected %h", q, b, rec_dg_data[t], expected));
        end
        if (rec_dg_last[t] != (b == pass_rows[q] - 1)) begin
          fail($sformatf("pass %0d row %0d: dg_last %0d", q, b, rec_dg_last[t]));
        end
        if (rec_dg_more[t] != (b == pass_rows[q] - 1 && more)) begin
          fail($sformatf("pass %0d row %0d: dg_more %0d, expected %0d", q, b, rec_dg_more[t], more));
        end
        if (!expect_loss && !rec_dg_ready[t]) begin
          fail($sformatf("pass %0d row %0d presented while dg_ready is 0", q, b));
        end
        checks++;
      end
    end

    for (int t = 0; t < cycle; t++) begin
      if (!expected_valid[t] && (rec_dg_valid[t] || rec_dg_data[t] != '0 || rec_dg_last[t] || rec_dg_more[t])) begin
        fail($sformatf("cycle %0d: output without a row", t));
        break;
      end
    end
  endtask

  // op_ready falls when the next descriptor has no free buffer and returns after its last read
  task automatic check_op_ready(int from);
    for (int t = from; t < cycle; t++) begin
      int next;
      bit expected;
      next = rec_head[t] < beat_total ? beat_pass[rec_head[t]] : pass_total;
      expected = 1'b1;
      if ((rec_head[t] >= beat_total || beat_kind[rec_head[t]] == 0) && next >= 2) begin
        expected = pass_launch[next - 2] >= 0 && pass_launch[next - 2] + pass_rows[next - 2] <= t;
      end
      if (rec_op_ready[t] != expected) begin
        fail($sformatf("cycle %0d: op_ready %0d, expected %0d", t, rec_op_ready[t], expected));
        break;
      end
    end
  endtask

  task automatic finish_scenario(string name, bit expect_loss, int ready_from);
    check_launches();
    check_dgrad(expect_loss);
    check_op_ready(ready_from);
    if (!expect_loss && dut.dg_overrun) begin
      fail("dg_overrun set");
    end
    $display("%s: %0d passes, %0d cycles, %0d errors", name, pass_total, cycle, scenario_errors);
  endtask

  task automatic random_passes(int count, int long_percent);
    for (int k = 0; k < count; k++) begin
      int rows;
      bit load;
      rows = $urandom_range(0, 99) < long_percent ? $urandom_range(20, 256) : $urandom_range(1, 12);
      load = k == 0 || $urandom_range(0, 3) == 0;
      add_pass(rows, load, $urandom_range(0, 3) != 0, $urandom_range(0, 2) != 0, $urandom_range(0, 15), $urandom_range(0, 5) == 0);
    end
  endtask

  // ring write, one packet
  task automatic ring_write(int address, int data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = '0;
    ring_in_data[31:0] = 32'(data);
    ring_in_data[35:32] = 4'(address);
    ring_in_data[43] = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    int seed;
    int r0;
    int x;
    errors = 0;
    checks = 0;
    gap_percent = 0;
    dg_policy = 0;
    wg_percent = 100;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // idle engine: R = A + 1 and the first row at R + 20 + PE_COLUMNS
    start_scenario(1'b1);
    add_pass(10, 1'b1, 1'b1, 1'b1, 3, 1'b0);
    run_until_done(4000);
    if (pass_launch[0] != pass_rows_done[0] + 1) begin
      fail($sformatf("idle launch in %0d, last data beat in %0d", pass_launch[0], pass_rows_done[0]));
    end
    for (x = 0; x < cycle && !rec_dg_valid[x]; x++) begin
    end
    if (x != pass_launch[0] + FIRST_DG) begin
      fail($sformatf("first dg_valid in %0d, launch in %0d", x, pass_launch[0]));
    end
    $display("FIGURE first_dgrad_cycles %0d", x - pass_launch[0]);
    hold_until = cycle + 10;
    add_pass(3, 1'b1, 1'b1, 1'b0, 0, 1'b0);
    run_until_done(8000);
    hold_until = cycle + 10;
    add_pass(1, 1'b0, 1'b1, 1'b1, 5, 1'b1);
    run_until_done(12000);
    hold_until = cycle + 10;
    add_pass(2, 1'b0, 1'b0, 1'b0, 0, 1'b0);
    run_until_done(16000);
    finish_scenario("idle", 1'b0, 3);

    // sustained 256-row passes with reused weights
    start_scenario(1'b1);
    for (int k = 0; k < 5; k++) begin
      add_pass(256, k == 0, 1'b1, 1'b1, k, 1'b0);
    end
    run_until_done(6000);
    for (int k = 2; k < 5; k++) begin
      if (pass_launch[k] - pass_launch[k - 1] != 258) begin
        fail($sformatf("pass %0d launched %0d cycles after the previous one", k, pass_launch[k] - pass_launch[k - 1]));
      end
    end
    $display("FIGURE rows_per_cycle %0.4f", 3.0 * 256.0 / real'(pass_launch[4] - pass_launch[1]));
    finish_scenario("sustained", 1'b0, 3);

    // short passes behind long ones, weights, closes and read-back back-pressure
    start_scenario(1'b1);
    wg_percent = 30;
    add_pass(200, 1'b1, 1'b1, 1'b1, 0, 1'b0);
    add_pass(2, 1'b0, 1'b0, 1'b1, 1, 1'b0);
    add_pass(1, 1'b1, 1'b1, 1'b1, 2, 1'b1);
    add_pass(3, 1'b0, 1'b1, 1'b1, 3, 1'b1);
    add_pass(4, 1'b1, 1'b0, 1'b1, 4, 1'b0);
    add_pass(5, 1'b0, 1'b1, 1'b0, 0, 1'b0);
    add_pass(1, 1'b1, 1'b1, 1'b0, 0, 1'b0);
    run_until_done(20000);
    finish_scenario("rules", 1'b0, 3);

    // closes with wg_ready held low
    start_scenario(1'b1);
    wg_hold = 1'b1;
    wg_ready = 1'b0;
    add_pass(6, 1'b1, 1'b0, 1'b1, 7, 1'b1);
    add_pass(6, 1'b0, 1'b0, 1'b1, 8, 1'b1);
    add_pass(6, 1'b0, 1'b1, 1'b1, 9, 1'b0);
    fork
      begin
        repeat (700) @(posedge clk);
        wg_ready = 1'b1;
        wg_hold = 1'b0;
      end
    join_none
    run_until_done(20000);
    if (pass_launch[2] < 700) begin
      fail($sformatf("pass 2 launched in %0d while both banks wait for read-back", pass_launch[2]));
    end
    finish_scenario("closes", 1'b0, 3);

    // rule 6 window around the last row of a dg pass
    for (int offset = -2; offset <= 2; offset++) begin
      start_scenario(1'b1);
      add_pass(4, 1'b1, 1'b1, 1'b0, 0, 1'b0);
      while (launch_count == 0 && cycle < 200) begin
        @(posedge clk);
      end
      r0 = pass_launch[0];
      x = r0 + FIRST_DG + 3;
      hold_until = x + offset - 3;
      add_pass(2, 1'b0, 1'b1, 1'b0, 0, 1'b0);
      run_until_done(2000);
      if (pass_launch[1] != ((offset == 0 || offset == 1) ? x + 2 : x + offset)) begin
        fail($sformatf("window offset %0d: launch in %0d, last row in %0d", offset, pass_launch[1], x));
      end
      finish_scenario($sformatf("window %0d", offset), 1'b0, 3);
    end

    // random traffic with gaps and a consumer that pauses between passes
    for (int round = 0; round < 4; round++) begin
      start_scenario(1'b1);
      gap_percent = 10 * round;
      dg_policy = 1;
      wg_percent = 60;
      random_passes(40, 10);
      run_until_done(60000);
      finish_scenario($sformatf("random %0d", round), 1'b0, 3);
    end
    dg_policy = 0;
    gap_percent = 0;

    // dg_ready dropped inside a pass, rows lost and the flag sticky until cleared
    start_scenario(1'b1);
    dg_policy = 2;
    dg_ready = 1'b1;
    add_pass(20, 1'b1, 1'b1, 1'b0, 0, 1'b0);
    while (launch_count == 0) begin
      @(posedge clk);
    end
    r0 = pass_launch[0];
    while (cycle < r0 + FIRST_DG + 5) begin
      @(posedge clk);
    end
    @(negedge clk);
    dg_ready = 1'b0;
    repeat (3) @(negedge clk);
    dg_ready = 1'b1;
    run_until_done(2000);
    if (!dut.dg_overrun) begin
      fail("dg_overrun not set after lost rows");
    end
    ring_write(3, 1);
    repeat (40) @(posedge clk);
    if (dut.dg_overrun) begin
      fail("dg_overrun not cleared by CONTROL");
    end
    dg_policy = 0;
    finish_scenario("overrun", 1'b1, 3);

    // compute reset in mid-traffic, op_valid already high while it lasts
    start_scenario(1'b1);
    random_passes(6, 30);
    while (cycle < 300) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    if (op_ready || dg_valid || wg_valid) begin
      fail("outputs not cleared by the second edge after reset");
    end
    $display("reset: %0d errors", scenario_errors);
    @(negedge clk);
    start_scenario(1'b0);
    add_pass(5, 1'b0, 1'b1, 1'b1, 0, 1'b0);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    x = 0;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      x |= int'(op_ready);
    end
    if (x == 0 || dut.pass_count != 0 || dut.dg_overrun) begin
      fail("op_ready, pass_count or dg_overrun wrong after reset");
    end
    run_until_done(2000);
    finish_scenario("after reset", 1'b0, 8);

    $display("launches held by rule: rows %0d, slots %0d, weight slots %0d, weight beats %0d, drain %0d, bank %0d, dg %0d",
      binding[0], binding[1], binding[2], binding[3], binding[4], binding[5], binding[6]);
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
