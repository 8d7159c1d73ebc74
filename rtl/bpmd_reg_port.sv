// Register port, reg_clk side

module bpmd_reg_port (
  input  logic        reg_clk,
  input  logic        port_block,
  input  logic        port_clear,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data
);

  logic pending;
  logic take;
  logic acknowledge_seen;
  logic complete;

  // Synchronize the acknowledge toggle
  bpmd_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  // Take a request from the cycle after an acknowledge, never in reset
  assign take = reg_req & !pending & !reg_ack & !port_block;

  // Finish when the acknowledge toggle matches the request toggle
  assign complete = pending & (acknowledge_seen == request_toggle) & !port_block;

  // Flip the request toggle and track the pending request, cleared by the registered reset
  always_ff @(posedge reg_clk) begin
    if (port_clear) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (take) begin
      request_toggle <= !request_toggle;
      pending <= 1'b1;
    end else if (complete) begin
      pending <= 1'b0;
    end
  end

  // Hold the request for the clk side
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  // Acknowledge for one cycle, with read data only for a read
  always_ff @(posedge reg_clk) begin
    reg_ack <= complete;
  end

  always_ff @(posedge reg_clk) begin
    if (complete && !request_write) begin
      reg_rdata <= response_data;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
