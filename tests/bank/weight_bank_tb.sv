module weight_bank_tb;

  import bge_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int Period = 1250;
  localparam int Cycles = 60000;

  typedef struct {
    int          pass_end;
    logic [31:0] gradient [PE_ROWS][8];
  } drain_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    int           bank;
  } word_t;

  logic                     clk;
  logic                     reset;
  logic [PE_COLUMNS*32-1:0] drain_data;
  logic [PE_COLUMNS-1:0]    drain_valid;
  logic                     pass_end;
  logic [3:0]               pass_block;
  logic                     pass_close;
  logic                     pass_bank;
  logic [1:0]               bank_closed;
  logic                     wg_valid;
  logic                     wg_ready;
  logic [127:0]             wg_data;
  logic                     wg_last;

  weight_bank dut (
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

  // reference state
  logic [127:0] bank_model [2][BANK_BLOCKS][BLOCK_WORDS];
  logic         written_model [2][BANK_BLOCKS];
  word_t        expected [$];
  drain_t       drains [$];
  int           accumulating;
  int           last_pass_end;
  int           cycle;
  int           errors;
  int           words;
  int           passes;
  int           closes;
  int           resets;
  int           slips;
  int           full_skid;
  int           both_closed;
  int           stalls;
  logic         previous_valid;
  logic         previous_ready;
  logic [127:0] previous_data;
  logic         previous_last;
  logic         ready_random;
  int           ready_mode;
  int           ready_mode_left;
  int           close_permille;
  int           same_block_permille;
  int           last_block;
  int           next_gap;
  int           closing_bank;
  logic [1:0]   previous_closed;

  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  // fp32 addition from the exact sum, in units of 2^-149
  function automatic logic [31:0] add_model(input logic [31:0] a, input logic [31:0] b);
    logic         a_nan;
    logic         b_nan;
    logic         a_infinity;
    logic         b_infinity;
    logic [279:0] a_magnitude;
    logic [279:0] b_magnitude;
    logic [279:0] magnitude;
    logic [279:0] kept;
    logic [279:0] rest;
    logic [279:0] half;
    logic         sign;
    int           top;
    int           shift;
    int           exponent;

    a_nan = (a[30:23] == 8'hff) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hff) && (b[22:0] != 0);
    a_infinity = (a[30:23] == 8'hff) && (a[22:0] == 0);
    b_infinity = (b[30:23] == 8'hff) && (b[22:0] == 0);
    if (a_nan || b_nan) begin
      return 32'h7fc0_0000;
    end
    if (a_infinity && b_infinity) begin
      return (a[31] != b[31]) ? 32'h7fc0_0000 : a;
    end
    if (a_infinity) begin
      return a;
    end
    if (b_infinity) begin
      return b;
    end

    a_magnitude = (a[30:23] == 0) ? '0 : (280'({1'b1, a[22:0]}) << (a[30:23] - 1));
    b_magnitude = (b[30:23] == 0) ? '0 : (280'({1'b1, b[22:0]}) << (b[30:23] - 1));
    if (a[31] == b[31]) begin
      magnitude = a_magnitude + b_magnitude;
      sign = a[31];
    end else if (a_magnitude >= b_magnitude) begin
      magnitude = a_magnitude - b_magnitude;
      sign = (magnitude == 0) ? 1'b0 : a[31];
    end else begin
      magnitude = b_magnitude - a_magnitude;
      sign = b[31];
    end
    if (magnitude == 0) begin
      return {sign, 31'd0};
    end

    top = 0;
    for (int i = 0; i < 280; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    if (top < 23) begin
      return {sign, 31'd0};
    end

    // nearest even on 24 bits
    shift = top - 23;
    kept = magnitude >> shift;
    if (shift > 0) begin
      rest = magnitude & ((280'd1 << shift) - 1);
      half = 280'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end
    exponent = shift + 1;
    if (exponent >= 255) begin
      return {sign, 8'hff, 23'd0};
    end
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  // drain values with a spread of magnitudes and some special codes
  function automatic logic [31:0] random_value();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 55) begin
      return {1'($urandom), 8'($urandom_range(100, 150)), 23'($urandom)};
    end else if (pick < 65) begin
      return {1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)};
    end else if (pick < 72) begin
      return {1'($urandom), 31'd0};
    end else if (pick < 78) begin
      return {1'($urandom), 8'($urandom_range(1, 3)), 23'($urandom)};
    end else if (pick < 82) begin
      return {1'($urandom), 8'd0, 23'($urandom)};
    end else if (pick < 86) begin
      return {1'($urandom), 8'($urandom_range(250, 254)), 23'($urandom)};
    end else if (pick < 88) begin
      return {1'($urandom), 8'hff, 23'd0};
    end else if (pick < 89) begin
      return {1'($urandom), 8'hff, 23'($urandom_range(1, 32'h7fffff))};
    end else begin
      return {1'($urandom), 8'($urandom_range(124, 130)), 23'($urandom_range(0, 15))};
    end
  endfunction

  // a pass with wg ends in this cycle
  task automatic start_pass(input int block, input logic close);
    drain_t  drain;
    logic [31:0] lane_value;
    int      word;

    drain.pass_end = cycle;
    for (int r = 0; r < PE_ROWS; r++) begin
      for (int c = 0; c < 8; c++) begin
        drain.gradient[r][c] = (c < PE_COLUMNS) ? random_value() : 32'd0;
      end
    end
    // cancel an earlier sum now and then, to reach exact zeros
    if ($urandom_range(0, 9) == 0 && written_model[accumulating][block]) begin
      for (int r = 0; r < PE_ROWS; r++) begin
        for (int c = 0; c < PE_COLUMNS; c++) begin
          word = 2 * r + c / 4;
          lane_value = bank_model[accumulating][block][word][32 * (c % 4) +: 32];
          drain.gradient[r][c] = {~lane_value[31], lane_value[30:0]};
        end
      end
    end
    drains.push_back(drain);

    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int j = 0; j < 4; j++) begin
        lane_value = written_model[accumulating][block] ? bank_model[accumulating][block][w][32 * j +: 32] : 32'd0;
        bank_model[accumulating][block][w][32 * j +: 32] = add_model(lane_value, drain.gradient[w / 2][4 * (w % 2) + j]);
      end
    end
    written_model[accumulating][block] = 1'b1;

    pass_end = 1'b1;
    pass_block = 4'(block);
    pass_close = close;
    pass_bank = 1'(accumulating);
    passes++;
    last_pass_end = cycle;
    last_block = block;

    closing_bank = -1;
    if (close) begin
      closes++;
      for (int b = 0; b < BANK_BLOCKS; b++) begin
        if (written_model[accumulating][b]) begin
          for (int w = 0; w < BLOCK_WORDS; w++) begin
            expected.push_back('{data: bank_model[accumulating][b][w], last: 1'b0, bank: accumulating});
          end
          written_model[accumulating][b] = 1'b0;
        end
      end
      expected[$].last = 1'b1;
      closing_bank = accumulating;
      accumulating = 1 - accumulating;
    end
  endtask

  task automatic drive_drain();
    int offset;
    for (int c = 0; c < PE_COLUMNS; c++) begin
      drain_data[32 * c +: 32] = $urandom;
    end
    drain_valid = '0;
    while (drains.size() > 0 && cycle > drains[0].pass_end + 34 + PE_COLUMNS) begin
      void'(drains.pop_front());
    end
    foreach (drains[i]) begin
      for (int c = 0; c < PE_COLUMNS; c++) begin
        offset = drains[i].pass_end + 34 + c - cycle;
        if (offset >= 0 && offset % 2 == 0 && offset / 2 < PE_ROWS) begin
          drain_data[32 * c +: 32] = drains[i].gradient[offset / 2][c];
          drain_valid[c] = 1'b1;
        end
      end
    end
  endtask

  task automatic apply_reset(input int length);
    reset = 1'b1;
    for (int i = 0; i < length; i++) begin
      pass_end = 1'b0;
      drain_valid = '0;
      wg_ready = 1'($urandom);
      @(negedge clk);
      cycle++;
      if (wg_valid !== 1'b0 || wg_data !== '0 || wg_last !== 1'b0) begin
        fail($sformatf("read-back port not idle in reset, cycle %0d", cycle));
      end
    end
    reset = 1'b0;
    resets++;
    expected.delete();
    drains.delete();
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANK_BLOCKS; b++) begin
        written_model[k][b] = 1'b0;
      end
    end
    accumulating = 0;
    last_pass_end = cycle - 100;
    previous_valid = 1'b0;
    previous_closed = 2'b00;
    closing_bank = -1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error: %s", message);
    end
  endtask

  // port rules and word order, sampled in the middle of the cycle
  task automatic check_port();
    if (!wg_valid && (wg_data !== '0 || wg_last !== 1'b0)) begin
      fail($sformatf("data or last not zero while wg_valid is 0, cycle %0d", cycle));
    end
    if (previous_valid && !previous_ready) begin
      if (!wg_valid || wg_data !== previous_data || wg_last !== previous_last) begin
        fail($sformatf("word changed under back-pressure, cycle %0d", cycle));
      end
    end
    if (wg_valid && wg_ready) begin
      words++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h, cycle %0d", wg_data, cycle));
      end else begin
        if (wg_data !== expected[0].data || wg_last !== expected[0].last) begin
          fail($sformatf("word %0d: got %h last %b, expected %h last %b, cycle %0d", words, wg_data, wg_last, expected[0].data, expected[0].last, cycle));
        end
        void'(expected.pop_front());
      end
    end
    if (wg_valid && !wg_ready) begin
      stalls++;
    end
    previous_valid = wg_valid;
    previous_ready = wg_ready;
    previous_data = wg_data;
    previous_last = wg_last;

    // closed from E + 1 until the bank has been read, at most 3 words still on the way
    if (closing_bank >= 0 && !bank_closed[closing_bank]) begin
      fail($sformatf("bank_closed[%0d] not set after the close, cycle %0d", closing_bank, cycle));
    end
    closing_bank = -1;
    for (int k = 0; k < 2; k++) begin
      if (previous_closed[k] && !bank_closed[k]) begin
        int remaining;
        remaining = 0;
        foreach (expected[i]) begin
          remaining += int'(expected[i].bank == k);
        end
        if (remaining > 3) begin
          fail($sformatf("bank_closed[%0d] fell with %0d words not read, cycle %0d", k, remaining, cycle));
        end
      end
    end
    previous_closed = bank_closed;
  endtask

  task automatic choose_ready();
    if (ready_mode_left == 0) begin
      ready_mode = $urandom_range(0, 3);
      ready_mode_left = (ready_mode == 3) ? $urandom_range(200, 900) : $urandom_range(20, 400);
    end
    ready_mode_left--;
    case (ready_mode)
      0: wg_ready = 1'b1;
      1: wg_ready = 1'($urandom);
      2: wg_ready = ($urandom_range(0, 9) == 0);
      default: wg_ready = 1'b0;
    endcase
  endtask

  // one cycle of traffic
  task automatic step(input logic allow_pass, input int gap, output logic started);
    @(negedge clk);
    cycle++;
    if (ready_random) begin
      choose_ready();
    end
    check_port();
    pass_end = 1'b0;
    pass_block = 4'($urandom);
    pass_close = 1'($urandom);
    pass_bank = 1'($urandom);
    drive_drain();
    started = 1'b0;
    if (allow_pass && cycle >= last_pass_end + gap && !bank_closed[accumulating]) begin
      started = 1'b1;
      if ($urandom_range(0, 999) < same_block_permille) begin
        start_pass(last_block, $urandom_range(0, 999) < close_permille);
      end else begin
        start_pass($urandom_range(0, BANK_BLOCKS - 1), $urandom_range(0, 999) < close_permille);
      end
    end
  endtask

  task automatic idle(input int count);
    logic started;
    for (int i = 0; i < count; i++) begin
      step(1'b0, 0, started);
    end
  endtask

  // a single closing pass on an idle engine, read at full rate
  task automatic check_idle_timing(input int block);
    int close_cycle;
    int first;
    int last;
    wg_ready = 1'b1;
    @(negedge clk);
    cycle++;
    check_port();
    drive_drain();
    start_pass(block, 1'b1);
    close_cycle = cycle;
    first = -1;
    last = -1;
    for (int i = 0; i < 120; i++) begin
      idle(1);
      if (wg_valid && first < 0) begin
        first = cycle;
      end
      if (wg_valid && wg_last) begin
        last = cycle;
      end
    end
    if (first != close_cycle + 63 || last != close_cycle + 78) begin
      fail($sformatf("idle read-back in E + %0d to E + %0d, expected E + 63 to E + 78", first - close_cycle, last - close_cycle));
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      slips += int'(dut.update.write_blocked);
      full_skid += int'(dut.reader.held == 3'b111);
      both_closed += int'(bank_closed == 2'b11);
    end
  end

  initial begin
    logic started;
    errors = 0;
    words = 0;
    passes = 0;
    closes = 0;
    resets = 0;
    slips = 0;
    full_skid = 0;
    both_closed = 0;
    stalls = 0;
    cycle = 0;
    ready_random = 1'b0;
    ready_mode_left = 0;
    last_block = 0;
    next_gap = 34;
    closing_bank = -1;
    previous_closed = 2'b00;
    pass_end = 1'b0;
    pass_block = '0;
    pass_close = 1'b0;
    pass_bank = 1'b0;
    drain_data = '0;
    drain_valid = '0;
    wg_ready = 1'b0;
    @(negedge clk);
    apply_reset(4);

    // idle engine, first word in E + 63
    check_idle_timing(5);
    check_idle_timing(0);

    // the same block at the closest spacings, the second pass reads while the first still writes
    close_permille = 0;
    same_block_permille = 1000;
    next_gap = 34;
    for (int i = 0; i < 400; i++) begin
      step(1'b1, next_gap, started);
      if (started) begin
        next_gap = 69 - next_gap;
      end
    end
    close_permille = 1000;
    for (int i = 0; i < 200; i++) begin
      step(1'b1, 35, started);
    end
    close_permille = 0;
    idle(200);

    // random traffic with resets
    ready_random = 1'b1;
    for (int i = 0; i < Cycles; i++) begin
      if (i % 5000 == 0) begin
        close_permille = $urandom_range(20, 400);
        same_block_permille = $urandom_range(0, 700);
      end
      if (i % 9973 == 9972) begin
        apply_reset($urandom_range(1, 6));
      end
      step(1'b1, next_gap, started);
      if (started) begin
        next_gap = ($urandom_range(0, 2) == 0) ? $urandom_range(34, 36) : $urandom_range(34, 300);
      end
    end

    // drain what is left
    ready_mode = 1;
    ready_mode_left = 3000;
    idle(3000);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never read back", expected.size()));
    end
    if (bank_closed !== 2'b00) begin
      fail("bank_closed still set at the end");
    end

    $display("weight_bank: %0d passes, %0d closes, %0d words, %0d resets, %0d write slips, %0d full skid cycles, %0d stall cycles, %0d cycles with both banks closed", passes, closes, words, resets, slips, full_skid, stalls, both_closed);
    if (errors != 0 || words == 0 || slips == 0 || full_skid == 0 || both_closed == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
