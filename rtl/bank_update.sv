module bank_update
  import bge_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        pass_end,
  input  logic [3:0]                  pass_block,
  input  logic                        pass_close,
  input  logic                        pass_bank,
  output logic                        take,
  output logic                        take_high,
  input  logic [127:0]                word,
  input  logic                        readback_read,
  input  logic                        readback_bank,
  input  logic [7:0]                  readback_address,
  input  logic                        flag_clear,
  input  logic                        flag_clear_bank,
  input  logic [3:0]                  flag_clear_block,
  output logic [1:0][BANK_BLOCKS-1:0] written,
  output logic [1:0][127:0]           bank_data,
  output logic                        update_done,
  output logic                        update_done_bank
);

  // the update starts in E + 23, two cycles before its first read
  localparam int WaitCycles = 22;
  localparam int LastStep = 2 * BLOCK_WORDS - 2;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [7:0] address;
    logic       fresh;
    logic       last;
  } slot_t;

  logic         pending;
  logic [4:0]   pending_count;
  logic [3:0]   pending_block;
  logic         pending_close;
  logic         pending_bank;
  logic         start;

  logic         active;
  logic [4:0]   step;
  logic [3:0]   active_block;
  logic         active_close;
  logic         active_bank;
  logic         active_fresh;
  logic [3:0]   index;

  // read, response, operand, adder stage, result
  slot_t        pipe [5];
  logic [127:0] old_word;
  logic [127:0] sum;

  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic         write_last;
  logic [127:0] write_data;
  logic         write_blocked;

  logic [1:0]   update_read;
  logic [1:0]   other_read;
  logic [1:0]   update_write;

  // pass waiting for its update
  assign start = pending & (pending_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_count <= '0;
      pending_block <= '0;
      pending_close <= 1'b0;
      pending_bank <= 1'b0;
    end else if (pass_end) begin
      pending <= 1'b1;
      pending_count <= 5'(WaitCycles);
      pending_block <= pass_block;
      pending_close <= pass_close;
      pending_bank <= pass_bank;
    end else if (start) begin
      pending <= 1'b0;
    end else if (pending) begin
      pending_count <= pending_count - 5'd1;
    end
  end

  // read schedule, one word every two cycles in the order (7, 0) ... (0, 0), (7, 1) ... (0, 1)
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= '0;
      active_block <= '0;
      active_close <= 1'b0;
      active_bank <= 1'b0;
      active_fresh <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
      active_block <= pending_block;
      active_close <= pending_close;
      active_bank <= pending_bank;
      active_fresh <= ~written[pending_bank][pending_block];
    end else if (active) begin
      active <= step != 5'(LastStep);
      step <= step + 5'd1;
    end
  end

  assign index = step[4:1];

  // written flags
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      if (flag_clear) begin
        written[flag_clear_bank][flag_clear_block] <= 1'b0;
      end
      if (start) begin
        written[pending_bank][pending_block] <= 1'b1;
      end
    end
  end

  // address and flags travel with the word
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 5; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[0].valid <= active & ~step[0];
      pipe[0].bank <= active_bank;
      pipe[0].address <= {active_block, ~index[2:0], index[3]};
      pipe[0].fresh <= active_fresh;
      pipe[0].last <= active_close & (index == 4'd15);
      for (int i = 1; i < 5; i++) begin
        pipe[i] <= pipe[i - 1];
      end
    end
  end

  assign take = pipe[1].valid;
  assign take_high = pipe[1].address[0];

  // read register, a block not yet written reads as +0
  always_ff @(posedge clk) begin
    if (reset) begin
      old_word <= '0;
    end else if (pipe[1].valid & ~pipe[1].fresh) begin
      old_word <= bank_data[pipe[1].bank];
    end else begin
      old_word <= '0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : adders
    fp32_adder adder (
      .clk(clk),
      .reset(reset),
      .a(old_word[32 * lane +: 32]),
      .b(word[32 * lane +: 32]),
      .sum(sum[32 * lane +: 32])
    );
  end

  // write register, held one cycle when a read takes the port
  // only the last write of a pass can meet a read, the first one of a pass ending 35 cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_address <= '0;
      write_last <= 1'b0;
      write_data <= '0;
    end else if (!write_blocked) begin
      write_valid <= pipe[4].valid;
      write_bank <= pipe[4].bank;
      write_address <= pipe[4].address;
      write_last <= pipe[4].last;
      write_data <= sum;
    end
  end

  // port arbitration, reads first
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic       enable;
    logic [7:0] address;

    assign update_read[bank] = pipe[0].valid & ~pipe[0].fresh & (pipe[0].bank == 1'(bank));
    assign other_read[bank] = readback_read & (readback_bank == 1'(bank));
    assign update_write[bank] = write_valid & (write_bank == 1'(bank));
    assign enable = update_read[bank] | other_read[bank] | update_write[bank];

    always_comb begin
      if (update_read[bank]) begin
        address = pipe[0].address;
      end else if (other_read[bank]) begin
        address = readback_address;
      end else begin
        address = write_address;
      end
    end

    sram_256x128 memory (
      .clk(clk),
      .enable(enable),
      .write(update_write[bank] & ~update_read[bank] & ~other_read[bank]),
      .address(address),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );
  end

  assign write_blocked = write_valid & |((update_read | other_read) & update_write);
  assign update_done = write_valid & write_last & ~write_blocked;
  assign update_done_bank = write_bank;

endmodule
