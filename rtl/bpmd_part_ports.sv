// Partition input port registers

module bpmd_part_ports (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    wr_valid,
  input  logic                    wr_buffer,
  input  logic [1:0]              wr_slot,
  input  logic [7:0]              wr_bin,
  input  logic [63:0]             wr_data,
  input  logic                    rd_valid,
  input  logic                    rd_buffer,
  input  logic [1:0]              rd_slot,
  input  logic [7:0]              rd_bin,
  input  logic                    cfg_sdi,
  output logic                    reset,
  output logic                    write_valid,
  output logic                    write_buffer,
  output logic [1:0]              write_slot,
  output logic [7:0]              write_bin,
  output logic [63:0]             write_data,
  output logic                    read_valid,
  output logic                    read_buffer,
  output logic [1:0]              read_slot,
  output logic [7:0]              read_bin,
  output logic                    link_in
);

  logic write_clk;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the valids and the link input
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      link_in <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      read_valid <= rd_valid;
      link_in <= cfg_sdi;
    end
  end

  // Register the read command
  // The twiddle has its port registers in the rotator, one set beside each channel's multiplier.
  always_ff @(posedge clk) begin
    read_buffer <= rd_buffer;
    read_slot <= rd_slot;
    read_bin <= rd_bin;
  end

  // Gate the write command on its valid
  // The gate takes wr_valid from the pin, because the payload arrives in the same cycle as its valid.
  bpmd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= wr_buffer;
    write_slot <= wr_slot;
    write_bin <= wr_bin;
    write_data <= wr_data;
  end

endmodule
