module readback
  import bge_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        pass_end,
  input  logic                        pass_close,
  input  logic                        pass_bank,
  input  logic                        update_done,
  input  logic                        update_done_bank,
  input  logic [1:0][BANK_BLOCKS-1:0] written,
  output logic                        flag_clear,
  output logic                        flag_clear_bank,
  output logic [3:0]                  flag_clear_block,
  output logic                        read,
  output logic                        read_bank,
  output logic [7:0]                  read_address,
  input  logic [1:0][127:0]           bank_data,
  output logic [1:0]                  bank_closed,
  output logic                        wg_valid,
  input  logic                        wg_ready,
  output logic [127:0]                wg_data,
  output logic                        wg_last
);

  logic                   running;
  logic                   running_bank;
  logic [1:0]             armed;
  logic [1:0]             waiting;
  logic                   select;
  logic                   active;
  logic [BANK_BLOCKS-1:0] flags;
  logic                   any;
  logic                   more;
  logic [3:0]             block;
  logic [3:0]             word;
  logic                   room;
  logic                   issue;
  logic                   finish;
  logic                   final_word;
  logic                   read_last;

  logic                   landing;
  logic                   landing_bank;
  logic                   landing_last;
  logic [127:0]           landing_data;

  // skid buffer, entry 0 drives the port
  logic                   pop;
  logic [2:0]             kept;
  logic [2:0]             held;
  logic [2:0]             occupied;
  logic [127:0]           entry_data [3];
  logic                   entry_last [3];
  logic [127:0]           next_data [3];
  logic                   next_last [3];
  logic [2:0]             next_valid;

  // closed banks, a bank whose update has written its last word is armed
  assign waiting[0] = armed[0] | (update_done & ~update_done_bank);
  assign waiting[1] = armed[1] | (update_done & update_done_bank);
  assign select = running ? running_bank : ~waiting[0];
  assign active = running | |waiting;
  assign flags = written[select];

  // lowest written block, and whether another one follows it
  always_comb begin
    any = 1'b0;
    more = 1'b0;
    block = '0;
    for (int i = BANK_BLOCKS - 1; i >= 0; i--) begin
      if (flags[i]) begin
        more = any;
        any = 1'b1;
        block = 4'(i);
      end
    end
  end

  // issue only what the skid buffer can still take, words on the way included
  assign pop = wg_valid & wg_ready;
  assign occupied = 3'(held[0]) + 3'(held[1]) + 3'(held[2]) + 3'(landing) + 3'(read);
  assign room = (occupied <= 3'd2) | ((occupied == 3'd3) & pop);
  assign issue = active & any & room;
  assign finish = active & ~any;
  assign final_word = (word == 4'd15) & ~more;

  assign flag_clear = issue & (word == 4'd15);
  assign flag_clear_bank = select;
  assign flag_clear_block = block;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      running_bank <= 1'b0;
      armed <= '0;
      bank_closed <= '0;
      word <= '0;
    end else begin
      running <= active & any;
      running_bank <= select;
      for (int i = 0; i < 2; i++) begin
        if (!running && select == 1'(i)) begin
          armed[i] <= 1'b0;
        end else begin
          armed[i] <= waiting[i];
        end
        if (pass_end && pass_close && pass_bank == 1'(i)) begin
          bank_closed[i] <= 1'b1;
        end else if (finish && select == 1'(i)) begin
          bank_closed[i] <= 1'b0;
        end
      end
      if (issue) begin
        word <= word + 4'd1;
      end
    end
  end

  // bank read, then landing
  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      read_last <= 1'b0;
      landing <= 1'b0;
      landing_bank <= 1'b0;
      landing_last <= 1'b0;
    end else begin
      read <= issue;
      read_bank <= select;
      read_address <= {block, word};
      read_last <= final_word;
      landing <= read;
      landing_bank <= read_bank;
      landing_last <= read_last;
    end
  end

  assign landing_data = bank_data[landing_bank];

  // shift out on pop, fill the first free entry
  assign kept[0] = pop ? held[1] : held[0];
  assign kept[1] = pop ? held[2] : held[1];
  assign kept[2] = ~pop & held[2];

  assign next_valid[0] = kept[0] | landing;
  assign next_valid[1] = kept[1] | (kept[0] & landing);
  assign next_valid[2] = kept[2] | (kept[1] & landing);

  // entry 0 is cleared when empty, since it drives the port
  always_comb begin
    if (kept[0]) begin
      next_data[0] = pop ? entry_data[1] : entry_data[0];
      next_last[0] = pop ? entry_last[1] : entry_last[0];
    end else if (landing) begin
      next_data[0] = landing_data;
      next_last[0] = landing_last;
    end else begin
      next_data[0] = '0;
      next_last[0] = 1'b0;
    end
    if (kept[1]) begin
      next_data[1] = pop ? entry_data[2] : entry_data[1];
      next_last[1] = pop ? entry_last[2] : entry_last[1];
    end else begin
      next_data[1] = landing_data;
      next_last[1] = landing_last;
    end
    if (kept[2]) begin
      next_data[2] = entry_data[2];
      next_last[2] = entry_last[2];
    end else begin
      next_data[2] = landing_data;
      next_last[2] = landing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      for (int i = 0; i < 3; i++) begin
        entry_data[i] <= '0;
        entry_last[i] <= 1'b0;
      end
    end else begin
      held <= next_valid;
      for (int i = 0; i < 3; i++) begin
        entry_data[i] <= next_data[i];
        entry_last[i] <= next_last[i];
      end
    end
  end

  assign wg_valid = held[0];
  assign wg_data = entry_data[0];
  assign wg_last = entry_last[0];

endmodule
