// Register link slave

module bpmd_link_slave (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       reset,
  input  logic       link_in,
  input  logic       clipped,
  output logic       cfg_sdo,
  output logic       round,
  output logic [1:0] mask
);

  localparam logic [5:0] CONTROL_ADDRESS = 6'h00;
  localparam logic [5:0] SAT_COUNT_ADDRESS = 6'h01;
  localparam logic [4:0] LAST_BIT = 5'd22;

  logic        receiving;
  logic [4:0]  bit_count;
  logic [21:0] frame;
  logic        complete;
  logic        write;
  logic [5:0]  address;
  logic [2:0]  control_data;
  logic        control_write;
  logic        count_clear;
  logic        count_step;
  logic [15:0] sat_count;
  logic [15:0] read_data;
  logic [16:0] answer;
  logic        control_clk;
  logic        count_clk;

  // Shift in every bit
  always_ff @(posedge clk) begin
    frame <= {frame[20:0], link_in};
  end

  // Count the bits after a start bit
  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      bit_count <= 5'd0;
    end else if (!receiving) begin
      receiving <= link_in;
      bit_count <= 5'd0;
    end else begin
      receiving <= bit_count != LAST_BIT;
      bit_count <= bit_count + 5'd1;
    end
  end

  // Take the frame while its last bit is still at the input
  // A read is answered at the next edge, two cycles after the last bit was at cfg_sdi.
  assign complete = receiving & (bit_count == LAST_BIT);
  assign write = frame[21];
  assign address = frame[20:15];
  assign control_data = {frame[1:0], link_in};

  // Decode writes
  assign control_write = complete & write & (address == CONTROL_ADDRESS);
  assign count_clear = complete & write & (address == SAT_COUNT_ADDRESS);

  // Write CONTROL
  bpmd_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_write | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      round <= 1'b0;
      mask <= 2'd0;
    end else begin
      round <= control_data[0];
      mask <= control_data[2:1];
    end
  end

  // Count clipped beats up to 65535
  // A write clears the count and wins over a clipped beat in the same cycle.
  assign count_step = clipped & (sat_count != 16'hFFFF);

  bpmd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_clear | count_step | reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset | count_clear) begin
      sat_count <= 16'd0;
    end else begin
      sat_count <= sat_count + 16'd1;
    end
  end

  // Read the addressed register
  always_comb begin
    read_data = 16'd0;
    if (address == CONTROL_ADDRESS) begin
      read_data = {13'd0, mask, round};
    end
    if (address == SAT_COUNT_ADDRESS) begin
      read_data = sat_count;
    end
  end

  // Send the answer of a read
  always_ff @(posedge clk) begin
    if (reset) begin
      answer <= 17'd0;
    end else if (complete & !write) begin
      answer <= {1'b1, read_data};
    end else begin
      answer <= {answer[15:0], 1'b0};
    end
  end

  assign cfg_sdo = answer[16];

endmodule
