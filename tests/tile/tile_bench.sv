module tile_bench;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  tile_row = '0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic [15:0] grad_west_data = '0;
  logic [11:0] grad_west_tag = '0;
  logic [15:0] grad_east_data;
  logic [11:0] grad_east_tag;
  logic [15:0] act_north_data = '0;
  logic [9:0]  act_north_tag = '0;
  logic [15:0] act_south_data;
  logic [9:0]  act_south_tag;
  logic [63:0] psum_north_data = '0;
  logic [63:0] psum_south_data;
  logic [63:0] drain_north_data = '0;
  logic [1:0]  drain_north_valid = '0;
  logic [63:0] drain_south_data;
  logic [1:0]  drain_south_valid;

  bge_tile tile (
    .clk(clk),
    .rst_n(rst_n),
    .tile_row(tile_row),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .grad_west_data(grad_west_data),
    .grad_west_tag(grad_west_tag),
    .grad_east_data(grad_east_data),
    .grad_east_tag(grad_east_tag),
    .act_north_data(act_north_data),
    .act_north_tag(act_north_tag),
    .act_south_data(act_south_data),
    .act_south_tag(act_south_tag),
    .psum_north_data(psum_north_data),
    .psum_south_data(psum_south_data),
    .drain_north_data(drain_north_data),
    .drain_north_valid(drain_north_valid),
    .drain_south_data(drain_south_data),
    .drain_south_valid(drain_south_valid)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int partial_sums = 0;
  int drain_values = 0;
  int cycle;

  task automatic compare(input string name, input logic [63:0] actual, input logic [63:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d %s: got %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  // one line per cycle: inputs for the cycle, then the outputs expected in it
  initial begin
    string path;
    int file;
    int status;
    int cycles;
    int row_index;
    logic        next_rst_n;
    logic [15:0] next_grad_data;
    logic [11:0] next_grad_tag;
    logic [15:0] next_act_data;
    logic [9:0]  next_act_tag;
    logic [63:0] next_psum;
    logic [63:0] next_drain_data;
    logic [1:0]  next_drain_valid;
    logic [7:0]  check;
    logic [63:0] expected_psum;
    logic [1:0]  expected_drain_valid;
    logic [63:0] expected_drain_data;
    logic [15:0] expected_east_data;
    logic [11:0] expected_east_tag;
    logic [15:0] expected_south_data;
    logic [9:0]  expected_south_tag;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    status = $fscanf(file, "%d %d\n", row_index, cycles);
    if (status != 2) begin
      $fatal(1, "bad header in %s", path);
    end
    tile_row = row_index[1:0];

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       next_rst_n, next_grad_data, next_grad_tag, next_act_data, next_act_tag,
                       next_psum, next_drain_data, next_drain_valid,
                       check, expected_psum, expected_drain_valid, expected_drain_data,
                       expected_east_data, expected_east_tag, expected_south_data, expected_south_tag);
      if (status != 16) begin
        $fatal(1, "bad line for cycle %0d in %s", cycle, path);
      end

      // partial sums
      for (int k = 0; k < 2; k++) begin
        if (check[k]) begin
          partial_sums++;
          compare($sformatf("psum_south[%0d]", k), 64'(psum_south_data[32*k +: 32]), 64'(expected_psum[32*k +: 32]));
        end
      end

      // drain chain
      if (check[2]) begin
        for (int k = 0; k < 2; k++) begin
          compare($sformatf("drain_south_valid[%0d]", k), 64'(drain_south_valid[k]), 64'(expected_drain_valid[k]));
          if (expected_drain_valid[k]) begin
            drain_values++;
            compare($sformatf("drain_south_data[%0d]", k), 64'(drain_south_data[32*k +: 32]), 64'(expected_drain_data[32*k +: 32]));
          end
        end
      end

      // lanes, full tag when valid
      for (int j = 0; j < 2; j++) begin
        if (check[3 + j]) begin
          if (expected_east_tag[6*j]) begin
            compare($sformatf("grad_east[%0d]", j), 64'({grad_east_tag[6*j +: 6], grad_east_data[8*j +: 8]}),
                    64'({expected_east_tag[6*j +: 6], expected_east_data[8*j +: 8]}));
          end else begin
            compare($sformatf("grad_east_valid[%0d]", j), 64'(grad_east_tag[6*j]), 64'(0));
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (check[5 + k]) begin
          if (expected_south_tag[5*k]) begin
            compare($sformatf("act_south[%0d]", k), 64'({act_south_tag[5*k +: 5], act_south_data[8*k +: 8]}),
                    64'({expected_south_tag[5*k +: 5], expected_south_data[8*k +: 8]}));
          end else begin
            compare($sformatf("act_south_valid[%0d]", k), 64'(act_south_tag[5*k]), 64'(0));
          end
        end
      end

      // every output register cleared in reset
      if (check[7]) begin
        compare("reset grad_east", 64'({grad_east_tag, grad_east_data}), 64'(0));
        compare("reset act_south", 64'({act_south_tag, act_south_data}), 64'(0));
        compare("reset psum_south", psum_south_data, 64'(0));
        compare("reset drain_south", drain_south_data, 64'(0));
        compare("reset drain_south_valid", 64'(drain_south_valid), 64'(0));
      end

      if (scan_out !== 2'b00) begin
        compare("scan_out", 64'(scan_out), 64'(0));
      end

      rst_n = next_rst_n;
      grad_west_data = next_grad_data;
      grad_west_tag = next_grad_tag;
      act_north_data = next_act_data;
      act_north_tag = next_act_tag;
      psum_north_data = next_psum;
      drain_north_data = next_drain_data;
      drain_north_valid = next_drain_valid;
    end

    $fclose(file);
    $display("tile row %0d: %0d cycles, %0d partial sums, %0d drain values", row_index, cycles, partial_sums, drain_values);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
