module reg_port (
  input  wire        reg_clk,
  input  wire        port_rst_n,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,
  input  wire [17:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         request_we,
  output reg  [9:0]  request_addr,
  output reg  [17:0] request_wdata,
  input  wire        core_ack,
  input  wire [31:0] core_rdata
);

  wire core_running;
  wire ack_seen;
  wire accept;
  wire finish;
  wire request_clk;
  wire reply_clk;
  reg  acknowledge;

  // The core reset is seen here only through its own synchronizer. It holds
  // acceptance and masks the synchronized acknowledge, and never clears the
  // request, so a held request is carried out after the core reset ends.
  sync_cell u_core_rst_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  sync_cell u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Four-phase handshake. A new request waits for the previous acknowledge to
  // fall, so a stale acknowledge cannot complete it.
  assign accept = reg_req & ~request & ~ack_seen & core_running;
  assign finish = request & ack_seen & core_running;

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= accept | (request & ~finish);
      acknowledge <= finish;
    end
  end

  // An acknowledge raised on the second edge after the core reset falls is
  // withdrawn once the reset is seen. The requester still holds its request,
  // which is then carried out again after the reset.
  assign reg_ack = acknowledge & core_running;

  // request held for the core, loaded only on acceptance and without reset
  clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Read data is taken from the core's register with the acknowledge. The gate
  // is open during reset, because a register behind a closed gate misses a
  // reset that is low from time zero.
  clock_gate u_reply_gate (
    .clk         (reg_clk),
    .enable      (~port_rst_n | finish),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always @(posedge reply_clk or negedge port_rst_n) begin
    if (!port_rst_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= core_rdata;
  end

endmodule
