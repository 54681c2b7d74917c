// Register port front end. A pin request on reg_clk is held and crosses to
// core_clk by a four-phase request/acknowledge. The core side performs the
// access once and acknowledges with the read data held beside it. csr_ack
// rises when the synchronized acknowledge arrives and falls after csr_req.
module csr_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Register side
  logic        request_q;
  logic        ack_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        done_sync;
  logic        start;
  logic        finish;
  logic [31:0] core_rdata_q;

  assign start = reg_rst_n && csr_req && !ack_q && !request_q && !done_sync;
  assign finish = request_q && done_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
    end
  end

  // Held request, stable until the core side has dropped its acknowledge
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write_q <= csr_write;
      address_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if (!csr_req) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rdata_q <= '0;
    end else if (finish) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign csr_ack = ack_q & reg_rst_n;
  assign csr_rdata = rdata_q;

  // Core side
  logic request_sync;
  logic done_q;

  sync_cell u_request_sync (
    .clock (core_clk),
    .d     (request_q),
    .q     (request_sync)
  );

  assign access = core_rst_n && request_sync && !done_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_wdata = wdata_q;

  // done_q is cleared by the request falling, not by the core reset. An
  // access acknowledged before a core reset is then not performed a second
  // time after it, and its read data stays put while the register side takes
  // it. The register reset clears the request, so done_q is known after it.
  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      done_q <= 1'b0;
    end else if (access) begin
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata_q <= access_write ? '0 : access_rdata;
    end
  end

  sync_cell u_done_sync (
    .clock (reg_clk),
    .d     (done_q),
    .q     (done_sync)
  );

endmodule
