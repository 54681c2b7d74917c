`timescale 1ns/1ps

// Four-phase register port requester with protocol checks
module register_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  output int          error_count
);

  // Register reset pin to csr_ack: two synchronizer flops
  localparam int RESET_PIPELINE = 2;
  localparam int TIMEOUT_CYCLES = 400;

  logic [7:0] reset_history = '1;
  bit checking = 1'b0;
  logic ack_before = 1'b0;
  logic request_before = 1'b0;
  logic [31:0] data_before = '0;
  int printed_errors = 0;
  bit suspended = 1'b0;
  real ack_time = 0.0;
  real finish_time = -1.0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    error_count = 0;
  end

  function automatic void report(input string message);
    error_count++;
    if (printed_errors < 20) begin
      $display("ERROR %0.3f ns register port: %s", $realtime, message);
      printed_errors++;
    end
  endfunction

  // Protocol checks, on the edges that the bridge samples
  always @(posedge reg_clk) begin
    reset_history = {reset_history[6:0], reg_rst_n};
    if (suspended) checking = 1'b0;
    else if (!reset_history[RESET_PIPELINE + 1]) checking = 1'b1;
    if (checking) begin
      if (!reset_history[RESET_PIPELINE] && csr_ack) report("csr_ack high while the register reset acts");
      if (reset_history[3:0] == '1) begin
        if (csr_ack && !ack_before && !request_before) report("csr_ack rose with no request");
        if (!csr_ack && ack_before && request_before) report("csr_ack fell while csr_req was high");
      end
      if (csr_ack && ack_before && csr_rdata != data_before) report("csr_rdata changed while csr_ack was high");
    end
    ack_before = csr_ack;
    request_before = csr_req;
    data_before = csr_rdata;
  end

  // Checks stop during scan shift and start again at the next reset
  function automatic void suspend_checks(input bit suspend);
    suspended = suspend;
  endfunction

  // Raise a request and leave it pending
  task automatic start(input logic write, input logic [15:0] address, input logic [31:0] data);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
  endtask

  // The request lines mean nothing while csr_req is low, so they change at once
  task automatic release_request();
    csr_req <= 1'b0;
    csr_write <= 1'($urandom);
    csr_addr <= 16'($urandom);
    csr_wdata <= $urandom;
  endtask

  // Requester side of a register reset: the access in progress is abandoned
  task automatic abandon();
    release_request();
  endtask

  // Abandon, leaving the lines of another access on the pins
  task automatic abandon_for(input logic write, input logic [15:0] address, input logic [31:0] data);
    csr_req <= 1'b0;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
  endtask

  // Complete the pending request; data is the read value
  task automatic finish(output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < TIMEOUT_CYCLES);
    if (!csr_ack) begin
      report($sformatf("no csr_ack for the access to %h", csr_addr));
      csr_req <= 1'b0;
      return;
    end
    data = csr_rdata;
    ack_time = $realtime;
    release_request();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < TIMEOUT_CYCLES);
    if (csr_ack) report($sformatf("csr_ack stays high after the access to %h", csr_addr));
    finish_time = $realtime;
  endtask

  // Right after an access the next request may rise at once, as four-phase allows
  task automatic align();
    if ($realtime != finish_time || $urandom_range(1) == 1) @(posedge reg_clk);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    align();
    start(1'b0, address, '0);
    finish(data);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    align();
    start(1'b1, address, data);
    finish(ignored);
  endtask

endmodule
