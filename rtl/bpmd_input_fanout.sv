// Input register and spine fan-out

module bpmd_input_fanout #(
  parameter int TWIDDLE_BITS = 16
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             core_reset,
  input  logic                             fft_valid,
  input  logic [511:0]                     fft_data,
  output logic                             beat_valid,
  input  logic                             write_valid,
  input  logic                             write_buffer,
  input  logic [1:0]                       write_slot,
  input  logic [7:0]                       write_bin,
  input  logic                             read_valid,
  input  logic                             read_buffer,
  input  logic [1:0]                       read_slot,
  input  logic [7:0]                       read_bin,
  input  logic                             twiddle_valid,
  input  logic [TWIDDLE_BITS-1:0]          twiddle_cosine,
  input  logic [TWIDDLE_BITS-1:0]          twiddle_sine,
  input  logic [7:0]                       link_out,
  output logic [3:0]                       pair_mid_reset,
  output logic [3:0]                       pair_reset_n,
  output logic [3:0]                       pair_write_valid,
  output logic [3:0]                       pair_write_buffer,
  output logic [3:0][1:0]                  pair_write_slot,
  output logic [3:0][7:0]                  pair_write_bin,
  output logic [3:0][127:0]                pair_write_data,
  output logic [3:0]                       pair_read_valid,
  output logic [3:0]                       pair_read_buffer,
  output logic [3:0][1:0]                  pair_read_slot,
  output logic [3:0][7:0]                  pair_read_bin,
  output logic [3:0][TWIDDLE_BITS-1:0]     pair_twiddle_cosine,
  output logic [3:0][TWIDDLE_BITS-1:0]     pair_twiddle_sine,
  output logic [7:0]                       pair_link
);

  logic [511:0] beat_data;

  // Register the FFT beat at the south edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fft_data;
  end

  // Build the mid-spine and pair tap stages of each pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic                    mid_reset;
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
    logic                    tap_reset_n;
    logic                    tap_write_valid;
    logic                    tap_write_buffer;
    logic [1:0]              tap_write_slot;
    logic [7:0]              tap_write_bin;
    logic [127:0]            tap_write_data;
    logic                    tap_read_valid;
    logic                    tap_read_buffer;
    logic [1:0]              tap_read_slot;
    logic [7:0]              tap_read_bin;
    logic [TWIDDLE_BITS-1:0] tap_twiddle_cosine;
    logic [TWIDDLE_BITS-1:0] tap_twiddle_sine;
    logic [1:0]              tap_link;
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
        mid_link <= link_out[2*pair+1:2*pair];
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
      mid_write_data <= beat_data[128*pair+127:128*pair];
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

    // Drive the pair's partitions
    assign pair_mid_reset[pair] = mid_reset;
    assign pair_reset_n[pair] = tap_reset_n;
    assign pair_write_valid[pair] = tap_write_valid;
    assign pair_write_buffer[pair] = tap_write_buffer;
    assign pair_write_slot[pair] = tap_write_slot;
    assign pair_write_bin[pair] = tap_write_bin;
    assign pair_write_data[pair] = tap_write_data;
    assign pair_read_valid[pair] = tap_read_valid;
    assign pair_read_buffer[pair] = tap_read_buffer;
    assign pair_read_slot[pair] = tap_read_slot;
    assign pair_read_bin[pair] = tap_read_bin;
    assign pair_twiddle_cosine[pair] = tap_twiddle_cosine;
    assign pair_twiddle_sine[pair] = tap_twiddle_sine;
    assign pair_link[2*pair+1:2*pair] = tap_link;
  end

endmodule
