module pass_sequencer
  import bge_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic [15:0]              op_descriptor,

  output logic [1:0]               buffer_enable,
  output logic [1:0]               buffer_write,
  output logic [15:0]              buffer_address,
  output logic [7:0]               weight_write,
  output logic                     read_select,

  output logic [GRAD_TAG_BITS-1:0] lane_tag,
  output logic                     inject,
  output logic                     inject_buffer,
  output logic [2:0]               inject_row,

  input  logic                     dg_ready,
  output logic                     dg_final,

  input  logic [1:0]               bank_closed,
  output logic                     pass_end,
  output logic [3:0]               pass_block,
  output logic                     pass_close,
  output logic                     pass_bank,

  output logic [15:0]              pass_count
);

  typedef enum logic [1:0] {
    DESCRIPTOR,
    WEIGHTS,
    ROWS
  } parse_state_t;

  // cycles from a launch to its first data-gradient row
  localparam int DG_LATENCY = 20 + PE_COLUMNS;

  parse_state_t parse_state;
  parse_state_t parse_next;
  logic         fill_buffer;
  logic         fill_next;
  logic [7:0]   beat_count;
  logic [7:0]   beat_count_next;
  logic         beat_final;
  logic         beat_final_next;
  logic         transfer;
  logic         descriptor_transfer;
  logic         weights_arriving;
  logic         rows_arriving;
  logic         op_ready_next;

  // buffer state
  logic [1:0]   occupied;
  logic [1:0]   occupied_next;
  logic [1:0]   complete;
  logic [1:0]   weights_ready;
  logic [7:0]   rows_minus_one [2];
  logic [1:0]   load_weights;
  logic [1:0]   dg;
  logic [1:0]   wg;
  logic [3:0]   block [2];
  logic [1:0]   close;

  // launch
  logic         launch_buffer;
  logic         candidate;
  logic         rows_in;
  logic         slots_free;
  logic         weights_in_lane;
  logic         drain_clear;
  logic         bank_free;
  logic         dg_window;
  logic         dg_clear;
  logic         launch;
  logic [8:0]   busy;
  logic [8:0]   drain_wait;
  logic [8:0]   dg_tail;
  logic [8:0]   dg_tail_next;
  logic         accumulating_bank;
  logic [1:0]   close_pending;

  // reads
  logic         reading;
  logic         read_buffer;
  logic [7:0]   read_address;
  logic [7:0]   read_rows_minus_one;
  logic         read_load_weights;
  logic         read_dg;
  logic         read_wg;
  logic [3:0]   read_block;
  logic         read_close;
  logic         read_bank;
  logic         read_first;
  logic         read_final;
  logic         read_next;

  // weight injection
  logic         inject_next;
  logic [2:0]   inject_count;
  logic         weights_in;

  // pass end
  logic [2:0]   end_pipeline;

  // stream parser
  assign transfer = op_valid & op_ready;
  assign descriptor_transfer = transfer & (parse_state == DESCRIPTOR);
  assign weights_arriving = (parse_state == WEIGHTS) & beat_final & (fill_buffer == launch_buffer);
  assign rows_arriving = (parse_state == ROWS) & beat_final;

  always_comb begin
    parse_next = parse_state;
    fill_next = fill_buffer;
    beat_count_next = beat_count;
    beat_final_next = beat_final;
    if (transfer) begin
      case (parse_state)
        DESCRIPTOR: begin
          beat_count_next = '0;
          if (op_descriptor[8]) begin
            parse_next = WEIGHTS;
            beat_final_next = 1'b0;
          end else begin
            parse_next = ROWS;
            beat_final_next = op_descriptor[7:0] == 8'd0;
          end
        end
        WEIGHTS: begin
          if (beat_final) begin
            parse_next = ROWS;
            beat_count_next = '0;
            beat_final_next = rows_minus_one[fill_buffer] == 8'd0;
          end else begin
            beat_count_next = beat_count + 8'd1;
            beat_final_next = beat_count == 8'd2;
          end
        end
        default: begin
          if (beat_final) begin
            parse_next = DESCRIPTOR;
            fill_next = ~fill_buffer;
            beat_count_next = '0;
          end else begin
            beat_count_next = beat_count + 8'd1;
            beat_final_next = beat_count + 8'd1 == rows_minus_one[fill_buffer];
          end
        end
      endcase
    end
  end

  // a buffer is free again in the cycle after its last read
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      occupied_next[k] = occupied[k];
      if (reading && read_final && read_buffer == 1'(k)) begin
        occupied_next[k] = 1'b0;
      end
      if (descriptor_transfer && fill_buffer == 1'(k)) begin
        occupied_next[k] = 1'b1;
      end
    end
  end

  assign op_ready_next = (parse_next != DESCRIPTOR) | ~occupied_next[fill_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_state <= DESCRIPTOR;
      fill_buffer <= 1'b0;
      beat_count <= '0;
      beat_final <= 1'b0;
      occupied <= '0;
      op_ready <= 1'b0;
    end else begin
      parse_state <= parse_next;
      fill_buffer <= fill_next;
      beat_count <= beat_count_next;
      beat_final <= beat_final_next;
      occupied <= occupied_next;
      op_ready <= op_ready_next;
    end
  end

  // descriptors and arrival flags
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 2; k++) begin
        rows_minus_one[k] <= '0;
        block[k] <= '0;
      end
      load_weights <= '0;
      dg <= '0;
      wg <= '0;
      close <= '0;
      complete <= '0;
      weights_ready <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (descriptor_transfer && fill_buffer == 1'(k)) begin
          rows_minus_one[k] <= op_descriptor[7:0];
          load_weights[k] <= op_descriptor[8];
          dg[k] <= op_descriptor[9];
          wg[k] <= op_descriptor[10];
          block[k] <= op_descriptor[14:11];
          close[k] <= op_descriptor[15];
        end
        if (transfer && rows_arriving && fill_buffer == 1'(k)) begin
          complete[k] <= 1'b1;
        end
        if (transfer && parse_state == WEIGHTS && beat_final && fill_buffer == 1'(k)) begin
          weights_ready[k] <= 1'b1;
        end

        // the last row may arrive in the cycle that launches its pass
        if (launch && launch_buffer == 1'(k)) begin
          complete[k] <= 1'b0;
          weights_ready[k] <= 1'b0;
        end
      end
    end
  end

  // buffer macros, never written and read in the same cycle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      buffer_write[k] = transfer & (parse_state == ROWS) & (fill_buffer == 1'(k));
      buffer_enable[k] = buffer_write[k] | (reading & (read_buffer == 1'(k)));
      buffer_address[8*k +: 8] = (parse_state == ROWS) && (fill_buffer == 1'(k)) ? beat_count : read_address;
      for (int j = 0; j < 4; j++) begin
        weight_write[4*k + j] = transfer & (parse_state == WEIGHTS) & (fill_buffer == 1'(k)) & (beat_count[1:0] == 2'(j));
      end
    end
  end

  // launch rules 1 to 6, the late inputs op_valid and dg_ready enter last
  assign candidate = occupied[launch_buffer];
  assign rows_in = complete[launch_buffer] | (op_valid & rows_arriving & (fill_buffer == launch_buffer));
  assign slots_free = busy == 9'd0;
  assign weights_in_lane = ~load_weights[launch_buffer] | (inject & inject_count[2] & inject_count[1]);
  assign drain_clear = ~wg[launch_buffer] | (drain_wait <= {1'b0, rows_minus_one[launch_buffer]});
  assign bank_free = ~wg[launch_buffer] | ~(bank_closed[accumulating_bank] | close_pending[accumulating_bank]);
  assign dg_window = (dg_tail == 9'd1) | (dg_tail == 9'd2);
  assign dg_clear = ~dg[launch_buffer] | (dg_ready & ~dg_window);
  assign launch = candidate & slots_free & weights_in_lane & drain_clear & bank_free & rows_in & dg_clear;

  // dg_tail is 2 while the last row of the latest dg pass enters the output register
  always_comb begin
    dg_tail_next = dg_tail - 9'(dg_tail != 9'd0);
    if (launch && dg[launch_buffer]) begin
      dg_tail_next = 9'(DG_LATENCY) + {1'b0, rows_minus_one[launch_buffer]} + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_buffer <= 1'b0;
      busy <= '0;
      drain_wait <= '0;
      dg_tail <= '0;
      dg_final <= 1'b0;
      accumulating_bank <= 1'b0;
      close_pending <= '0;
    end else begin
      dg_tail <= dg_tail_next;
      dg_final <= (dg_tail == 9'd3) & ~(launch & dg[launch_buffer]);
      close_pending <= close_pending & ~bank_closed;
      busy <= busy - 9'(busy != 9'd0);
      drain_wait <= drain_wait - 9'(drain_wait != 9'd0);
      if (launch) begin
        launch_buffer <= ~launch_buffer;
        busy <= {1'b0, rows_minus_one[launch_buffer]} + {7'd0, wg[launch_buffer], 1'b0};
        if (wg[launch_buffer]) begin
          drain_wait <= {1'b0, rows_minus_one[launch_buffer]} + 9'd33;
          if (close[launch_buffer]) begin
            accumulating_bank <= ~accumulating_bank;
            close_pending[accumulating_bank] <= 1'b1;
          end
        end
      end
    end
  end

  // buffer reads
  assign read_first = read_address == 8'd0;
  assign read_final = read_address == read_rows_minus_one;
  assign read_next = launch | (reading & ~read_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      read_address <= '0;
      read_rows_minus_one <= '0;
      read_load_weights <= 1'b0;
      read_dg <= 1'b0;
      read_wg <= 1'b0;
      read_block <= '0;
      read_close <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      reading <= read_next;
      if (reading) begin
        read_address <= read_address + 8'd1;
      end
      if (launch) begin
        read_buffer <= launch_buffer;
        read_address <= '0;
        read_rows_minus_one <= rows_minus_one[launch_buffer];
        read_load_weights <= load_weights[launch_buffer];
        read_dg <= dg[launch_buffer];
        read_wg <= wg[launch_buffer];
        read_block <= block[launch_buffer];
        read_close <= close[launch_buffer];
        read_bank <= accumulating_bank;
      end
    end
  end

  // lane tags beside the macro read data
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_tag <= '0;
      read_select <= 1'b0;
      pass_count <= '0;
    end else begin
      lane_tag <= '0;
      if (reading) begin
        lane_tag[GRAD_VALID] <= 1'b1;
        lane_tag[GRAD_DG] <= read_dg;
        lane_tag[GRAD_WG] <= read_wg;
        lane_tag[GRAD_FIRST] <= read_first;
        lane_tag[GRAD_LAST] <= read_final;
        lane_tag[GRAD_SWAP] <= read_first & read_load_weights;
      end
      read_select <= read_buffer;
      pass_count <= pass_count + 16'(reading & read_first);
    end
  end

  // Weights of the waiting pass enter the lane in every free slot, rows in cyclic order, until it launches.
  // Any eight slots before T0 then hold all eight rows, so a launch held back by rule 5 or 6 needs no new weight sequence.
  assign weights_in = weights_ready[launch_buffer] | (op_valid & weights_arriving);

  always_comb begin
    inject_next = candidate & load_weights[launch_buffer] & weights_in & ~reading;
    if (launch) begin
      inject_next = load_weights[launch_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= 1'b0;
      inject_buffer <= 1'b0;
      inject_row <= '0;
      inject_count <= '0;
    end else begin
      inject <= inject_next;
      inject_buffer <= launch_buffer;
      inject_row <= inject ? inject_row + 3'd1 : 3'd0;
      inject_count <= '0;
      if (inject && !launch) begin
        inject_count <= inject_count + 3'(inject_count != 3'd7);
      end
    end
  end

  // pass end in slot E, block details taken before a later launch can change them
  always_ff @(posedge clk) begin
    if (reset) begin
      end_pipeline <= '0;
      pass_end <= 1'b0;
      pass_block <= '0;
      pass_close <= 1'b0;
      pass_bank <= 1'b0;
    end else begin
      end_pipeline <= {end_pipeline[1:0], reading & read_final & read_wg};
      pass_end <= end_pipeline[2];
      if (end_pipeline[0]) begin
        pass_block <= read_block;
        pass_close <= read_close;
        pass_bank <= read_bank;
      end
    end
  end

endmodule
