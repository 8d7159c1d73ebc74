// One pair's mid-spine and tap stages toward the partitions

module bpmd_spine_feed #(
  parameter int TWIDDLE_BITS = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    core_reset,
  input  logic                    write_valid,
  input  logic                    write_buffer,
  input  logic [1:0]              write_slot,
  input  logic [7:0]              write_bin,
  input  logic [127:0]            write_data,
  input  logic                    read_valid,
  input  logic                    read_buffer,
  input  logic [1:0]              read_slot,
  input  logic [7:0]              read_bin,
  input  logic                    twiddle_valid,
  input  logic [TWIDDLE_BITS-1:0] twiddle_cosine,
  input  logic [TWIDDLE_BITS-1:0] twiddle_sine,
  input  logic [1:0]              link_out,
  output logic                    mid_reset,
  output logic                    tap_reset_n,
  output logic                    tap_write_valid,
  output logic                    tap_write_buffer,
  output logic [1:0]              tap_write_slot,
  output logic [7:0]              tap_write_bin,
  output logic [127:0]            tap_write_data,
  output logic                    tap_read_valid,
  output logic                    tap_read_buffer,
  output logic [1:0]              tap_read_slot,
  output logic [7:0]              tap_read_bin,
  output logic [TWIDDLE_BITS-1:0] tap_twiddle_cosine,
  output logic [TWIDDLE_BITS-1:0] tap_twiddle_sine,
  output logic [1:0]              tap_link
);

  logic                    mid_write_valid;
  logic                    mid_write_buffer;
  logic [1:0]              mid_write_slot;
  logic [7:0]              mid_write_bin;
  logic [127:0]            mid_write_data;
  logic                    mid_read_valid;
  logic                    mid_read_buffer;
  logic [1:0]              mid_read_slot;
  logic [7:0]              mid_read_bin;
  logic                    mid_twiddle_valid;
  logic [TWIDDLE_BITS-1:0] mid_twiddle_cosine;
  logic [TWIDDLE_BITS-1:0] mid_twiddle_sine;
  logic [1:0]              mid_link;
  logic                    mid_write_clk;
  logic                    mid_read_clk;
  logic                    mid_twiddle_clk;
  logic                    tap_write_clk;
  logic                    tap_read_clk;
  logic                    tap_twiddle_clk;

  // Pipeline the reset with the commands
  always_ff @(posedge clk) begin
    mid_reset <= core_reset;
    tap_reset_n <= !mid_reset;
  end

  // Register valids and link bits at mid-spine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mid_write_valid <= 1'b0;
      mid_read_valid <= 1'b0;
      mid_twiddle_valid <= 1'b0;
      mid_link <= 2'd0;
    end else begin
      mid_write_valid <= write_valid;
      mid_read_valid <= read_valid;
      mid_twiddle_valid <= twiddle_valid;
      mid_link <= link_out;
    end
  end

  // Gate mid-spine data on its valid
  bpmd_clock_gate u_mid_write_gate (
    .clk       (clk),
    .enable    (write_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (mid_write_clk)
  );

  bpmd_clock_gate u_mid_read_gate (
    .clk       (clk),
    .enable    (read_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (mid_read_clk)
  );

  bpmd_clock_gate u_mid_twiddle_gate (
    .clk       (clk),
    .enable    (twiddle_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (mid_twiddle_clk)
  );

  always_ff @(posedge mid_write_clk) begin
    mid_write_buffer <= write_buffer;
    mid_write_slot <= write_slot;
    mid_write_bin <= write_bin;
    mid_write_data <= write_data;
  end

  always_ff @(posedge mid_read_clk) begin
    mid_read_buffer <= read_buffer;
    mid_read_slot <= read_slot;
    mid_read_bin <= read_bin;
  end

  always_ff @(posedge mid_twiddle_clk) begin
    mid_twiddle_cosine <= twiddle_cosine;
    mid_twiddle_sine <= twiddle_sine;
  end

  // Register valids and link bits at the pair tap
  always_ff @(posedge clk) begin
    if (mid_reset) begin
      tap_write_valid <= 1'b0;
      tap_read_valid <= 1'b0;
      tap_link <= 2'd0;
    end else begin
      tap_write_valid <= mid_write_valid;
      tap_read_valid <= mid_read_valid;
      tap_link <= mid_link;
    end
  end

  // Gate pair tap data on its valid
  bpmd_clock_gate u_tap_write_gate (
    .clk       (clk),
    .enable    (mid_write_valid | mid_reset),
    .scan_en   (scan_en),
    .gated_clk (tap_write_clk)
  );

  bpmd_clock_gate u_tap_read_gate (
    .clk       (clk),
    .enable    (mid_read_valid | mid_reset),
    .scan_en   (scan_en),
    .gated_clk (tap_read_clk)
  );

  bpmd_clock_gate u_tap_twiddle_gate (
    .clk       (clk),
    .enable    (mid_twiddle_valid | mid_reset),
    .scan_en   (scan_en),
    .gated_clk (tap_twiddle_clk)
  );

  always_ff @(posedge tap_write_clk) begin
    tap_write_buffer <= mid_write_buffer;
    tap_write_slot <= mid_write_slot;
    tap_write_bin <= mid_write_bin;
    tap_write_data <= mid_write_data;
  end

  always_ff @(posedge tap_read_clk) begin
    tap_read_buffer <= mid_read_buffer;
    tap_read_slot <= mid_read_slot;
    tap_read_bin <= mid_read_bin;
  end

  always_ff @(posedge tap_twiddle_clk) begin
    tap_twiddle_cosine <= mid_twiddle_cosine;
    tap_twiddle_sine <= mid_twiddle_sine;
  end

endmodule
