module ring_node
  import bge_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 dg_overrun,
  input  logic [15:0]          pass_count,
  output logic                 clear_overrun
);

  localparam logic [3:0] IdAddress = 4'd0;
  localparam logic [3:0] ScratchAddress = 4'd1;
  localparam logic [3:0] StatusAddress = 4'd2;
  localparam logic [3:0] ControlAddress = 4'd3;

  logic                 status_request;
  logic [17:0]          status_data;
  logic                 status_acknowledge;
  logic                 status_seen;
  logic [17:0]          status_copy;
  logic                 compute_reset;

  logic                 clear_request;
  logic                 clear_pending;
  logic                 clear_acknowledge;
  logic                 clear_seen;
  logic                 clear_done;
  logic                 clear_armed;
  logic                 clear_write;

  logic                 request;
  logic                 write;
  logic [6:0]           hop;
  logic [3:0]           address;
  logic [31:0]          value;
  logic                 addressed;
  logic [31:0]          read_value;
  logic [RING_BITS-1:0] forward;
  logic [31:0]          scratch;

  // status source, the data stays put while the request is up
  synchronizer status_acknowledge_sync (
    .clk(clk),
    .d(status_seen),
    .q(status_acknowledge)
  );

  // The snapshot changes only in a cycle in which request and acknowledge are both 0, since the
  // ring side may copy it at any time from the rise of the request until the acknowledge has fallen.
  // A reset drops the request; the reset value is written once the handshake is back at rest.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge) begin
      status_request <= 1'b0;
    end
    if (!status_request && !status_acknowledge) begin
      status_data <= reset ? 18'b10 : {pass_count, 1'b0, dg_overrun};
    end
  end

  // check of that rule in simulation, from the first reset on; synthesis ignores assertions
  logic        status_checked;
  logic        status_was_idle;
  logic [17:0] status_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_checked <= 1'b1;
    end
    status_was_idle <= !status_request && !status_acknowledge;
    status_before <= status_data;
    if (status_checked && status_data != status_before) begin
      status_held : assert (status_was_idle)
        else $error("ring_node: STATUS snapshot changed while the request or the acknowledge was up");
    end
  end

  // status copy, the synchronized request is also the acknowledge
  synchronizer status_request_sync (
    .clk(ring_clk),
    .d(status_request),
    .q(status_seen)
  );

  synchronizer compute_reset_sync (
    .clk(ring_clk),
    .d(reset),
    .q(compute_reset)
  );

  // a snapshot arriving as a compute reset ends wins over the clear, so the first fresh copy is never lost
  always_ff @(posedge ring_clk) begin
    if (status_seen) begin
      status_copy <= status_data;
    end else if (compute_reset) begin
      status_copy <= 18'b10;
    end
  end

  // overrun clear, ring side
  synchronizer clear_acknowledge_sync (
    .clk(ring_clk),
    .d(clear_done),
    .q(clear_acknowledge)
  );

  // a clear written while the compute side is seen in reset is dropped, since that reset clears the flag
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else if (!clear_request && !clear_acknowledge && !compute_reset && (clear_pending || clear_write)) begin
      clear_request <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      if (clear_request && clear_acknowledge) begin
        clear_request <= 1'b0;
      end
      if (compute_reset) begin
        clear_pending <= 1'b0;
      end else if (clear_write) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // overrun clear, compute side
  synchronizer clear_request_sync (
    .clk(clk),
    .d(clear_request),
    .q(clear_seen)
  );

  // a request already up when the compute reset ends is acknowledged without a pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_done <= 1'b0;
      clear_armed <= 1'b0;
      clear_overrun <= 1'b0;
    end else begin
      clear_done <= clear_seen;
      clear_armed <= clear_armed | ~clear_seen;
      clear_overrun <= clear_seen & ~clear_done & clear_armed;
    end
  end

  // packet decode
  assign request = ~ring_in_data[44];
  assign write = ring_in_data[43];
  assign hop = ring_in_data[42:36];
  assign address = ring_in_data[35:32];
  assign value = ring_in_data[31:0];
  assign addressed = ring_in_valid & request & (hop == 7'd0);
  assign clear_write = addressed & write & (address == ControlAddress) & value[0];

  always_comb begin
    case (address)
      IdAddress: read_value = RING_ID;
      ScratchAddress: read_value = scratch;
      StatusAddress: read_value = compute_reset ? 32'h0000_0002 : {status_copy[17:2], 14'd0, status_copy[1:0]};
      default: read_value = '0;
    endcase
  end

  always_comb begin
    forward = ring_in_data;
    if (request && hop != 7'd0) begin
      forward[42:36] = hop - 7'd1;
    end else if (request) begin
      forward[44] = 1'b1;
      if (!write) begin
        forward[31:0] = read_value;
      end
    end
  end

  // registers and output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (addressed && write && address == ScratchAddress) begin
        scratch <= value;
      end
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? forward : '0;
    end
  end

endmodule
