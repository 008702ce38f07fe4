module weight_bank
  import bge_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [PE_COLUMNS*32-1:0] drain_data,
  input  logic [PE_COLUMNS-1:0]    drain_valid,
  input  logic                     pass_end,
  input  logic [3:0]               pass_block,
  input  logic                     pass_close,
  input  logic                     pass_bank,
  output logic [1:0]               bank_closed,
  output logic                     wg_valid,
  input  logic                     wg_ready,
  output logic [127:0]             wg_data,
  output logic                     wg_last
);

  logic                        take;
  logic                        take_high;
  logic [127:0]                word;
  logic                        read;
  logic                        read_bank;
  logic [7:0]                  read_address;
  logic                        flag_clear;
  logic                        flag_clear_bank;
  logic [3:0]                  flag_clear_block;
  logic [1:0][BANK_BLOCKS-1:0] written;
  logic [1:0][127:0]           bank_data;
  logic                        update_done;
  logic                        update_done_bank;

  drain_collector collector (
    .clk(clk),
    .reset(reset),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .take(take),
    .take_high(take_high),
    .word(word)
  );

  bank_update update (
    .clk(clk),
    .reset(reset),
    .pass_end(pass_end),
    .pass_block(pass_block),
    .pass_close(pass_close),
    .pass_bank(pass_bank),
    .take(take),
    .take_high(take_high),
    .word(word),
    .readback_read(read),
    .readback_bank(read_bank),
    .readback_address(read_address),
    .flag_clear(flag_clear),
    .flag_clear_bank(flag_clear_bank),
    .flag_clear_block(flag_clear_block),
    .written(written),
    .bank_data(bank_data),
    .update_done(update_done),
    .update_done_bank(update_done_bank)
  );

  readback reader (
    .clk(clk),
    .reset(reset),
    .pass_end(pass_end),
    .pass_close(pass_close),
    .pass_bank(pass_bank),
    .update_done(update_done),
    .update_done_bank(update_done_bank),
    .written(written),
    .flag_clear(flag_clear),
    .flag_clear_bank(flag_clear_bank),
    .flag_clear_block(flag_clear_block),
    .read(read),
    .read_bank(read_bank),
    .read_address(read_address),
    .bank_data(bank_data),
    .bank_closed(bank_closed),
    .wg_valid(wg_valid),
    .wg_ready(wg_ready),
    .wg_data(wg_data),
    .wg_last(wg_last)
  );

endmodule
