module sram_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int Period = 1250;
  localparam int Accesses = 20000;

  logic         clk;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [63:0]  narrow_data;
  logic [127:0] wide_data;
  logic [63:0]  narrow_model [256];
  logic [127:0] wide_model [256];
  logic         known [256];
  logic         pending;
  logic [7:0]   pending_address;
  int           errors;
  int           reads;

  sram_256x64 narrow (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(narrow_data)
  );

  sram_256x128 wide (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(wide_data)
  );

  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  // random accesses, a read returns the stored word in the next cycle
  initial begin
    errors = 0;
    reads = 0;
    pending = 1'b0;
    pending_address = '0;
    for (int i = 0; i < 256; i++) begin
      known[i] = 1'b0;
    end
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    for (int i = 0; i < Accesses; i++) begin
      @(negedge clk);
      if (pending) begin
        reads++;
        if (narrow_data !== narrow_model[pending_address] || wide_data !== wide_model[pending_address]) begin
          errors++;
          if (errors <= 10) begin
            $display("error: address %h read %h %h, expected %h %h", pending_address, narrow_data, wide_data, narrow_model[pending_address], wide_model[pending_address]);
          end
        end
      end
      enable = ($urandom_range(0, 3) != 0);
      address = 8'($urandom_range(0, 31));
      write = enable && ($urandom_range(0, 2) == 0 || !known[address]);
      write_data = {$urandom, $urandom, $urandom, $urandom};
      pending = enable && !write;
      pending_address = address;
      if (enable && write) begin
        narrow_model[address] = write_data[63:0];
        wide_model[address] = write_data;
        known[address] = 1'b1;
      end
    end
    $display("sram: %0d reads, %0d mismatches", reads, errors);
    if (errors != 0 || reads == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
