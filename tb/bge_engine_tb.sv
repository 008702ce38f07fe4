`timescale 1ns/1ps

module bge_engine_tb;
  import bge_pkg::*;

  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_INTERVALS = 2048;
  localparam int MAX_LAUNCHES = 64;
  localparam int MAX_RING = 512;
  localparam int HISTORY = 512;
  localparam int ERROR_LINES = 25;
  localparam int POWER_UP_CYCLES = 48;
  localparam int POWER_UP_RING_CYCLES = 6;
  localparam int ROW_LATENCY = 20 + PE_COLUMNS;
  localparam int PASS_CYCLES = 323;
  localparam logic [31:0] UNBOUNDED = 32'hFFFF_FFFF;
  localparam logic [31:0] MAGIC = 32'h4247_4501;

  localparam int BEAT_DATA = 1;
  localparam int BEAT_WINDOW_START = 2;
  localparam int BEAT_WINDOW_END = 4;
  localparam int BEAT_LATENCY = 8;
  localparam int ROW_LAST = 1;
  localparam int ROW_MORE = 2;
  localparam int ROW_MORE_KNOWN = 4;
  localparam int ROW_FIRST = 8;
  localparam int ROW_FIGURE = 16;
  localparam int WORD_LAST = 1;
  localparam int WORD_FIGURE = 4;
  localparam int RING_PACKET = 1;
  localparam int RING_RESET = 2;
  localparam int RING_EXPECT = 1;
  localparam int RING_STATUS = 2;
  localparam int RING_ANCHORED = 4;
  localparam int FIGURE_ROWS = 1;
  localparam int FIGURE_LATENCY = 2;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [127:0] op_data = '0;
  logic dg_valid;
  logic dg_ready = 1'b0;
  logic [127:0] dg_data;
  logic dg_last;
  logic dg_more;
  logic wg_valid;
  logic wg_ready = 1'b0;
  logic [127:0] wg_data;
  logic wg_last;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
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

  // case tables
  logic [31:0] config_table [0:15];
  logic [95:0] segment_table [0:MAX_SEGMENTS-1];
  logic [255:0] beat_table [0:MAX_BEATS-1];
  logic [223:0] row_table [0:MAX_ROWS-1];
  logic [223:0] word_table [0:MAX_WORDS-1];
  logic [95:0] ready_table [0:MAX_INTERVALS-1];
  logic [95:0] op_ready_table [0:MAX_INTERVALS-1];
  logic [95:0] launch_table [0:MAX_LAUNCHES-1];
  logic [223:0] ring_table [0:MAX_RING-1];

  string test_name = "workload";
  real period_ns = 1.25;
  int segment_count = 0;
  int beat_count = 0;
  int row_count = 0;
  int word_count = 0;
  int ready_count = 0;
  int op_ready_count = 0;
  int launch_count = 0;
  int ring_count = 0;
  longint watchdog = 0;
  int figures = 0;
  int errors = 0;
  int status_window = 0;

  // written by one process, read by the other
  longint cycle = 0;
  longint segment_start [0:MAX_SEGMENTS-1];
  int segment = 0;
  bit ring_done = 1'b0;
  bit finished = 1'b0;
  longint clear_cycle = -1;
  bit clear_seen = 1'b0;

  // status history per compute cycle
  logic [1:0] history_reset [0:HISTORY-1];
  int history_count_low [0:HISTORY-1];
  int history_count_high [0:HISTORY-1];
  logic [1:0] history_overrun [0:HISTORY-1];
  logic history_ready [0:HISTORY-1];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // loading

  function automatic string case_path(string file);
    return {"tests/cases/", test_name, "/", file};
  endfunction

  task automatic load_cases();
    for (int i = 0; i < 16; i++)
      config_table[i] = '0;
    $readmemh(case_path("config.hex"), config_table);
    if (config_table[0] !== MAGIC) begin
      $display("BENCH FAIL cannot read %s", case_path("config.hex"));
      $display("BENCH FAIL");
      $finish;
    end
    if (config_table[1] != PE_COLUMNS) begin
      $display("BENCH FAIL cases are for %0d columns, the package has %0d", config_table[1], PE_COLUMNS);
      $display("BENCH FAIL");
      $finish;
    end
    segment_count = config_table[2];
    beat_count = config_table[3];
    row_count = config_table[4];
    word_count = config_table[5];
    ready_count = config_table[6];
    op_ready_count = config_table[7];
    launch_count = config_table[8];
    ring_count = config_table[9];
    watchdog = config_table[10];
    figures = config_table[11];
    if (segment_count > MAX_SEGMENTS || beat_count > MAX_BEATS || row_count > MAX_ROWS
        || word_count > MAX_WORDS || ready_count > MAX_INTERVALS || op_ready_count > MAX_INTERVALS
        || launch_count > MAX_LAUNCHES || ring_count > MAX_RING) begin
      $display("BENCH FAIL case tables larger than the bench limits");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(case_path("segments.hex"), segment_table);
    $readmemh(case_path("beats.hex"), beat_table);
    $readmemh(case_path("dg.hex"), row_table);
    $readmemh(case_path("wg.hex"), word_table);
    $readmemh(case_path("ready.hex"), ready_table);
    $readmemh(case_path("op_ready.hex"), op_ready_table);
    $readmemh(case_path("launch.hex"), launch_table);
    $readmemh(case_path("ring.hex"), ring_table);
  endtask

  // record fields

  function automatic int beat_segment(int i);
    return int'(beat_table[i][255:248]);
  endfunction

  function automatic int row_segment(int i);
    return int'(row_table[i][223:216]);
  endfunction

  function automatic int word_segment(int i);
    return int'(word_table[i][223:216]);
  endfunction

  function automatic bit in_window(longint offset, logic [31:0] low, logic [31:0] high);
    return offset >= longint'(low) && (high == UNBOUNDED || offset <= longint'(high));
  endfunction

  function automatic string window_text(logic [31:0] low, logic [31:0] high);
    if (high == UNBOUNDED)
      return $sformatf("at or after %0d", low);
    if (low == high)
      return $sformatf("at %0d", low);
    return $sformatf("in %0d..%0d", low, high);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    status_window = int'($ceil(80.0 / period_ns)) + 3;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  // compute side state

  longint reset_cycle = -1;
  longint release_cycle = -1;
  int beat_index = 0;
  longint offer_cycle = 0;
  int row_index = 0;
  int word_index = 0;
  int dg_ready_index = 0;
  int wg_ready_index = 0;
  int op_ready_index = 0;
  bit row_open = 1'b0;
  bit word_hold = 1'b0;
  bit word_shown = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  longint more_deadline = -1;
  longint next_floor = -1;
  bit overrun = 1'b0;
  longint overrun_since = -1;
  bit overrun_unknown = 1'b0;
  longint clear_from = -1;
  longint clear_until = -1;
  longint handled_clear = -1;
  longint latency_anchor = -1;
  longint figure_pass_cycles = -1;
  longint figure_first_dgrad = -1;
  longint window_start = -1;
  longint window_end = -1;
  longint window_beats = 0;
  logic [127:0] noise = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;

  function automatic logic [127:0] next_noise(logic [127:0] value);
    return {value[126:0], value[127] ^ value[125] ^ value[100] ^ value[98]};
  endfunction

  function automatic bit resetting(longint k);
    return reset_cycle >= 0 && k >= reset_cycle && k < release_cycle;
  endfunction

  // ready pattern of one port, intervals sorted by segment, port and start
  function automatic logic pattern(int port, longint offset, inout int index);
    while (index < ready_count
           && (int'(ready_table[index][95:88]) < segment
               || (int'(ready_table[index][95:88]) == segment && int'(ready_table[index][87:80]) < port)
               || (int'(ready_table[index][95:88]) == segment && int'(ready_table[index][87:80]) == port
                   && longint'(ready_table[index][31:0]) <= offset)))
      index++;
    if (index >= ready_count || int'(ready_table[index][95:88]) != segment
        || int'(ready_table[index][87:80]) != port)
      return 1'b1;
    return offset < longint'(ready_table[index][63:32]);
  endfunction

  function automatic int expected_op_ready(longint offset);
    while (op_ready_index < op_ready_count
           && (int'(op_ready_table[op_ready_index][95:88]) < segment
               || (int'(op_ready_table[op_ready_index][95:88]) == segment
                   && longint'(op_ready_table[op_ready_index][31:0]) <= offset)))
      op_ready_index++;
    if (op_ready_index >= op_ready_count || int'(op_ready_table[op_ready_index][95:88]) != segment)
      return 2;
    if (offset < longint'(op_ready_table[op_ready_index][63:32]))
      return 2;
    return int'(op_ready_table[op_ready_index][87:80]);
  endfunction

  function automatic void launch_counts(longint k, output int low, output int high);
    longint start = segment_start[segment];
    low = 0;
    high = 0;
    if (start < 0)
      return;
    for (int i = 0; i < launch_count; i++) begin
      if (int'(launch_table[i][95:88]) != segment)
        continue;
      if (launch_table[i][31:0] != UNBOUNDED && start + longint'(launch_table[i][31:0]) < k)
        low++;
      if (start + longint'(launch_table[i][63:32]) <= k)
        high++;
    end
  endfunction

  // drive one compute cycle

  task automatic drive(longint k);
    logic [255:0] beat;
    longint start = segment_start[segment];
    rst_n = !resetting(k);

    noise = next_noise(noise);
    op_valid = 1'b0;
    op_data = noise;
    if (beat_index < beat_count && beat_segment(beat_index) == segment && k >= offer_cycle
        && !(reset_cycle >= 0 && k >= reset_cycle && k < reset_cycle + 3)
        && !finished) begin
      beat = beat_table[beat_index];
      op_valid = 1'b1;
      op_data = beat[127:0];
    end

    if (resetting(k)) begin
      dg_ready = 1'b0;
      wg_ready = 1'b0;
    end else if (start < 0) begin
      dg_ready = 1'b1;
      wg_ready = 1'b1;
    end else begin
      dg_ready = pattern(0, k - start, dg_ready_index);
      wg_ready = pattern(1, k - start, wg_ready_index);
    end
  endtask

  // operand port

  task automatic check_operand(longint k);
    logic [255:0] beat;
    longint start;
    int expected;
    bit transfer = op_valid && op_ready;

    if (reset_cycle >= 0 && k >= reset_cycle + 3 && k <= release_cycle + 1) begin
      if (op_ready !== 1'b0)
        fail("op_ready is not 0 during the compute reset");
      return;
    end
    if (segment_start[segment] < 0 && reset_cycle >= 0 && k == release_cycle + 5)
      fail("op_ready not 1 within three cycles of the reset release");

    start = segment_start[segment];
    if (start >= 0) begin
      expected = expected_op_ready(k - start);
      if (expected != 2 && op_ready !== expected[0])
        fail($sformatf("op_ready is %0b at offset %0d, the model has %0d", op_ready, k - start, expected));
    end
    if (!transfer)
      return;

    beat = beat_table[beat_index];
    if (start < 0) begin
      segment_start[segment] = k;
      start = k;
      op_ready_index = 0;
      while (op_ready_index < op_ready_count && int'(op_ready_table[op_ready_index][95:88]) < segment)
        op_ready_index++;
    end
    if (!in_window(k - start, beat[191:160], beat[159:128]))
      fail($sformatf("beat %0d transferred at offset %0d, the model has it %s", beat_index, k - start,
                     window_text(beat[191:160], beat[159:128])));
    if (beat[240 + 3] && latency_anchor < 0)
      latency_anchor = k;
    if (beat[240 + 1])
      window_start = k;
    if (beat[240 + 2] && window_end < 0)
      window_end = k;
    if (beat[240] && window_start >= 0 && window_end < 0)
      window_beats++;

    beat_index++;
    if (beat_index < beat_count) begin
      beat = beat_table[beat_index];
      offer_cycle = k + 1 + longint'(beat[239:224]);
      if (start + longint'(beat[223:192]) > offer_cycle)
        offer_cycle = start + longint'(beat[223:192]);
    end
  endtask

  // data-gradient output

  task automatic check_rows(longint k);
    logic [223:0] row;
    longint start = segment_start[segment];
    longint launch;
    logic [7:0] flags;

    if (more_deadline >= 0 && k > more_deadline) begin
      fail("dg_more was 1 but no data-gradient pass followed in time");
      more_deadline = -1;
    end

    if (!dg_valid) begin
      if (dg_data !== '0 || dg_last !== 1'b0 || dg_more !== 1'b0)
        fail("dg_data, dg_last or dg_more not 0 while dg_valid is 0");
      if (row_open)
        fail("gap inside a data-gradient pass");
      row_open = 1'b0;
      if (row_index < row_count && row_segment(row_index) == segment && start >= 0) begin
        row = row_table[row_index];
        if (row[159:128] != UNBOUNDED && k > start + longint'(row[159:128])) begin
          fail($sformatf("data-gradient row %0d missing, the model has it %s", row_index,
                         window_text(row[191:160], row[159:128])));
          row_index++;
        end
      end
      return;
    end

    if (dg_more && !dg_last)
      fail("dg_more without dg_last");
    if (row_index >= row_count || row_segment(row_index) != segment || start < 0) begin
      fail("unexpected data-gradient row");
      return;
    end
    row = row_table[row_index];
    flags = row[215:208];
    if (dg_data !== row[127:0])
      fail($sformatf("data-gradient row %0d is %h, expected %h", row_index, dg_data, row[127:0]));
    if (dg_last !== flags[0])
      fail($sformatf("data-gradient row %0d has dg_last %0b", row_index, dg_last));
    if (flags[2] && dg_more !== flags[1])
      fail($sformatf("data-gradient row %0d has dg_more %0b, the model has %0b", row_index, dg_more, flags[1]));
    if (!in_window(k - start, row[191:160], row[159:128]))
      fail($sformatf("data-gradient row %0d at offset %0d, the model has it %s", row_index, k - start,
                     window_text(row[191:160], row[159:128])));

    // launch rules seen from the output
    if (flags[3]) begin
      launch = k - ROW_LATENCY;
      if (launch - 1 >= 0 && launch - 1 > k - HISTORY && history_ready[(launch - 1) % HISTORY] !== 1'b1)
        fail("a data-gradient pass launched although dg_ready was 0 in the cycle before");
      if (more_deadline >= 0 && k > more_deadline)
        fail("a pass announced by dg_more came late");
      if (next_floor >= 0 && k < next_floor)
        fail("a data-gradient pass launched within two cycles of a final row without dg_more");
      more_deadline = -1;
      next_floor = -1;
      if (flags[4] && latency_anchor >= 0 && figure_first_dgrad < 0)
        figure_first_dgrad = k - (latency_anchor + 1);
    end
    if (dg_last) begin
      if (dg_more) begin
        more_deadline = k - 1 + ROW_LATENCY;
        next_floor = -1;
      end else begin
        next_floor = k + 2 + ROW_LATENCY;
        more_deadline = -1;
      end
    end
    if (!dg_ready) begin
      if (!overrun)
        overrun_since = k + 1;
      overrun = 1'b1;
      if (clear_until >= k)
        overrun_unknown = 1'b1;
    end
    row_open = !dg_last;
    row_index++;
  endtask

  // weight-gradient read-back

  task automatic check_words(longint k);
    logic [223:0] word;
    longint start = segment_start[segment];

    if (!wg_valid) begin
      if (wg_data !== '0 || wg_last !== 1'b0)
        fail("wg_data or wg_last not 0 while wg_valid is 0");
      if (word_hold)
        fail("wg_valid fell before the word was taken");
      word_hold = 1'b0;
      if (word_index < word_count && word_segment(word_index) == segment && start >= 0 && !word_shown) begin
        word = word_table[word_index];
        if (word[159:128] != UNBOUNDED && k > start + longint'(word[159:128])) begin
          fail($sformatf("read-back word %0d missing, the model has it %s", word_index,
                         window_text(word[191:160], word[159:128])));
          word_index++;
        end
      end
      return;
    end

    if (word_hold) begin
      if (wg_data !== held_data || wg_last !== held_last)
        fail("wg_data or wg_last changed under back-pressure");
    end else begin
      if (word_index >= word_count || word_segment(word_index) != segment || start < 0) begin
        fail("unexpected read-back word");
        return;
      end
      word = word_table[word_index];
      if (!word_shown) begin
        if (!in_window(k - start, word[191:160], word[159:128]))
          fail($sformatf("read-back word %0d at offset %0d, the model has it %s", word_index, k - start,
                         window_text(word[191:160], word[159:128])));
        if (word[208 + 2] && latency_anchor >= 0 && figure_pass_cycles < 0)
          figure_pass_cycles = k - latency_anchor;
      end
      word_shown = 1'b1;
      if (wg_data !== word[127:0])
        fail($sformatf("read-back word %0d is %h, expected %h", word_index, wg_data, word[127:0]));
      if (wg_last !== word[208])
        fail($sformatf("read-back word %0d has wg_last %0b", word_index, wg_last));
    end

    if (wg_ready) begin
      word_hold = 1'b0;
      word_shown = 1'b0;
      word_index++;
    end else begin
      word_hold = 1'b1;
      held_data = wg_data;
      held_last = wg_last;
    end
  endtask

  // compute reset

  task automatic start_segment(longint k);
    logic [223:0] record;
    longint start = segment_start[segment];

    // rows and words the model has before the reset took effect
    if (row_index < row_count && row_segment(row_index) == segment) begin
      record = row_table[row_index];
      if (record[159:128] != UNBOUNDED && start + longint'(record[159:128]) < k)
        fail($sformatf("data-gradient row %0d missing before the reset", row_index));
    end
    if (word_index < word_count && word_segment(word_index) == segment && !word_shown) begin
      record = word_table[word_index];
      if (record[159:128] != UNBOUNDED && start + longint'(record[159:128]) < k)
        fail($sformatf("read-back word %0d missing before the reset", word_index));
    end
    if (beat_index < beat_count && beat_segment(beat_index) == segment)
      fail("beats of the segment left over at the reset");

    segment++;
    while (row_index < row_count && row_segment(row_index) < segment)
      row_index++;
    while (word_index < word_count && word_segment(word_index) < segment)
      word_index++;
    row_open = 1'b0;
    word_hold = 1'b0;
    word_shown = 1'b0;
    more_deadline = -1;
    next_floor = -1;
    overrun = 1'b0;
    overrun_unknown = 1'b0;
    offer_cycle = k;
  endtask

  // status history

  task automatic record_status(longint k);
    int slot = int'(k % HISTORY);
    int low;
    int high;
    logic [1:0] state;

    if (clear_seen && clear_cycle != handled_clear) begin
      handled_clear = clear_cycle;
      clear_from = clear_cycle;
      clear_until = clear_cycle + status_window;
    end
    if (clear_until >= 0 && k == clear_until + 1 && !overrun_unknown)
      overrun = 1'b0;

    if (reset_cycle >= 0 && k >= reset_cycle + 3 && k <= release_cycle + 1)
      history_reset[slot] = 2'd1;
    else if (reset_cycle >= 0 && ((k >= reset_cycle && k < reset_cycle + 3)
                                  || (k > release_cycle + 1 && k <= release_cycle + 4)))
      history_reset[slot] = 2'd2;
    else
      history_reset[slot] = 2'd0;

    launch_counts(k, low, high);
    history_count_low[slot] = low;
    history_count_high[slot] = high;

    if (overrun_unknown)
      state = 2'b11;
    else if (clear_until >= 0 && k >= clear_from && k <= clear_until)
      state = overrun ? 2'b11 : 2'b01;
    else if (overrun)
      state = (k >= overrun_since + 1) ? 2'b10 : 2'b11;
    else
      state = 2'b01;
    history_overrun[slot] = state;
    history_ready[slot] = dg_ready;
  endtask

  function automatic bit status_matches(longint handled, logic [31:0] value);
    for (longint k = handled - status_window; k < handled; k++) begin
      int slot;
      if (k < 0)
        continue;
      slot = int'(k % HISTORY);
      if (history_reset[slot] != 2'd0 && value == 32'h2)
        return 1'b1;
      if (history_reset[slot] == 2'd1)
        continue;
      if (value[15:1] != '0)
        continue;
      if (int'(value[31:16]) < history_count_low[slot] || int'(value[31:16]) > history_count_high[slot])
        continue;
      if (!history_overrun[slot][value[0]])
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // outputs must not follow the inputs within a cycle

  task automatic check_registered();
    logic [260:0] settled;
    logic [260:0] toggled;
    logic saved_valid = op_valid;
    logic [127:0] saved_data = op_data;
    logic saved_dg_ready = dg_ready;
    logic saved_wg_ready = wg_ready;
    settled = {op_ready, dg_valid, dg_data, dg_last, dg_more, wg_valid, wg_data, wg_last};
    op_valid = !saved_valid;
    op_data = ~saved_data;
    dg_ready = !saved_dg_ready;
    wg_ready = !saved_wg_ready;
    #(period_ns * 0.125);
    toggled = {op_ready, dg_valid, dg_data, dg_last, dg_more, wg_valid, wg_data, wg_last};
    if (toggled !== settled)
      fail("an output changed with op_valid, op_data, dg_ready or wg_ready inside a cycle");
    op_valid = saved_valid;
    op_data = saved_data;
    dg_ready = saved_dg_ready;
    wg_ready = saved_wg_ready;
  endtask

  // compute process

  initial begin : compute
    logic [95:0] record;
    longint start;

    for (int i = 0; i < MAX_SEGMENTS; i++)
      segment_start[i] = -1;
    for (int i = 0; i < HISTORY; i++) begin
      history_reset[i] = 2'd2;
      history_count_low[i] = 0;
      history_count_high[i] = 0;
      history_overrun[i] = 2'b11;
      history_ready[i] = 1'b0;
    end
    load_cases();
    reset_cycle = 0;
    release_cycle = POWER_UP_CYCLES;
    offer_cycle = 3;

    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.125);

      // segment end by compute reset
      start = segment_start[segment];
      record = segment_table[segment];
      if (start >= 0 && record[95:64] != UNBOUNDED && cycle == start + longint'(record[95:64])) begin
        reset_cycle = cycle;
        release_cycle = cycle + longint'(record[63:32]);
      end
      if (reset_cycle > 0 && cycle == reset_cycle + 3 && segment_start[segment] >= 0)
        start_segment(cycle);

      drive(cycle);
      #(period_ns * 0.125);

      // outputs of this cycle
      if (cycle >= 3) begin
        if (reset_cycle >= 0 && cycle >= reset_cycle + 3 && cycle <= release_cycle + 1) begin
          if (dg_valid !== 1'b0 || wg_valid !== 1'b0)
            fail("dg_valid or wg_valid not 0 during the compute reset");
        end
        check_operand(cycle);
        check_rows(cycle);
        check_words(cycle);
        record_status(cycle);
        check_registered();
      end

      // end of the run
      start = segment_start[segment];
      record = segment_table[segment];
      if (segment == segment_count - 1 && start >= 0 && record[95:64] == UNBOUNDED
          && cycle >= start + longint'(record[31:0]) && ring_done && !finished) begin
        finished = 1'b1;
        finish_run();
      end
      if (cycle > watchdog && !finished) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
        finished = 1'b1;
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (beat_index != beat_count)
      fail($sformatf("%0d of %0d beats transferred", beat_index, beat_count));
    if (row_index != row_count)
      fail($sformatf("%0d of %0d data-gradient rows seen", row_index, row_count));
    if (word_index != word_count)
      fail($sformatf("%0d of %0d read-back words seen", word_index, word_count));
    if (figures & FIGURE_ROWS) begin
      if (window_start < 0 || window_end <= window_start)
        fail("no sustained window measured");
      else
        $display("FIGURE rows_per_cycle %0.4f", real'(window_beats) / real'(window_end - window_start));
    end
    if (figures & FIGURE_LATENCY) begin
      $display("FIGURE pass_cycles %0d", figure_pass_cycles);
      $display("FIGURE first_dgrad_cycles %0d", figure_first_dgrad);
      if (figure_pass_cycles != PASS_CYCLES)
        fail($sformatf("pass_cycles %0d, the model has %0d", figure_pass_cycles, PASS_CYCLES));
      if (figure_first_dgrad != ROW_LATENCY)
        fail($sformatf("first_dgrad_cycles %0d, the model has %0d", figure_first_dgrad, ROW_LATENCY));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ring process

  initial begin : ring
    longint ring_cycle = 0;
    longint handled;
    longint reset_left = 0;
    longint last_sent = -1;
    int index = 0;
    logic [223:0] record;
    logic [7:0] flags;
    bit expect_now = 1'b0;
    bit status_now = 1'b0;
    logic [47:0] expect_packet = '0;
    bit expect_next;
    bit status_next;
    logic [47:0] packet_next;
    logic [47:0] junk = 48'h5A5A_3C3C_0F0F;
    bit due;
    int record_segment;
    bit clear_next;

    ring_rst_n = 1'b0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      handled = cycle;
      #1.0;

      // outputs of this ring cycle
      if (ring_cycle >= 3) begin
        if (expect_now) begin
          if (ring_out_valid !== 1'b1)
            fail($sformatf("ring packet missing, expected %h", expect_packet));
          else if (status_now) begin
            if (ring_out_data[47:32] !== expect_packet[47:32])
              fail($sformatf("STATUS response %h, expected fields %h", ring_out_data, expect_packet[47:32]));
            else if (!status_matches(handled, ring_out_data[31:0]))
              fail($sformatf("STATUS reads %h, not a value of the last 8 ring cycles", ring_out_data[31:0]));
          end else if (ring_out_data !== expect_packet)
            fail($sformatf("ring packet %h, expected %h", ring_out_data, expect_packet));
        end else if (ring_out_valid !== 1'b0 || ring_out_data !== '0)
          fail($sformatf("ring output %0b %h without a packet", ring_out_valid, ring_out_data));
      end
      if (clear_next) begin
        clear_cycle = handled;
        clear_seen = 1'b1;
      end

      // inputs of this ring cycle
      junk = {junk[46:0], junk[47] ^ junk[42]};
      ring_in_valid = 1'b0;
      ring_in_data = junk;
      expect_next = 1'b0;
      status_next = 1'b0;
      packet_next = '0;
      clear_next = 1'b0;
      if (ring_cycle <= POWER_UP_RING_CYCLES)
        ring_rst_n = 1'b0;
      else if (reset_left > 0) begin
        ring_rst_n = 1'b0;
        reset_left--;
      end else
        ring_rst_n = 1'b1;

      if (index < ring_count) begin
        record = ring_table[index];
        flags = record[207:200];
        record_segment = int'(record[223:216]);
        if (flags & RING_ANCHORED)
          due = segment_start[record_segment] >= 0 && ring_cycle > last_sent
                && ring_cycle >= POWER_UP_RING_CYCLES + 3
                && cycle >= segment_start[record_segment] + longint'(record[191:160]);
        else
          due = ring_cycle == last_sent + longint'(record[159:144]);
        if (due) begin
          last_sent = ring_cycle;
          index++;
          if (int'(record[215:208]) == RING_RESET) begin
            ring_rst_n = 1'b0;
            reset_left = longint'(record[143:128]) - 1;
          end else begin
            ring_in_valid = 1'b1;
            ring_in_data = record[111:64];
            expect_next = flags[0];
            status_next = flags[1];
            packet_next = record[47:0];
            clear_next = flags[0] && !record[108] && record[107] && record[106:100] == 7'd0
                         && record[99:96] == 4'd3 && record[64];
          end
        end
      end
      expect_now = expect_next;
      status_now = status_next;
      expect_packet = packet_next;
      if (index >= ring_count && !expect_now && reset_left == 0)
        ring_done = 1'b1;
    end
  end

endmodule
