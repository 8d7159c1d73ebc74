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
  // Each pair has its own instance, which synthesis keeps whole, so that the copies of a pair's valid, reset
  // and twiddle registers are not merged into one register that drives the whole spine.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    bpmd_spine_feed #(
      .TWIDDLE_BITS (TWIDDLE_BITS)
    ) u_feed (
      .clk                (clk),
      .scan_en            (scan_en),
      .core_reset         (core_reset),
      .write_valid        (write_valid),
      .write_buffer       (write_buffer),
      .write_slot         (write_slot),
      .write_bin          (write_bin),
      .write_data         (beat_data[128*pair+127:128*pair]),
      .read_valid         (read_valid),
      .read_buffer        (read_buffer),
      .read_slot          (read_slot),
      .read_bin           (read_bin),
      .twiddle_valid      (twiddle_valid),
      .twiddle_cosine     (twiddle_cosine),
      .twiddle_sine       (twiddle_sine),
      .link_out           (link_out[2*pair+1:2*pair]),
      .mid_reset          (pair_mid_reset[pair]),
      .tap_reset_n        (pair_reset_n[pair]),
      .tap_write_valid    (pair_write_valid[pair]),
      .tap_write_buffer   (pair_write_buffer[pair]),
      .tap_write_slot     (pair_write_slot[pair]),
      .tap_write_bin      (pair_write_bin[pair]),
      .tap_write_data     (pair_write_data[pair]),
      .tap_read_valid     (pair_read_valid[pair]),
      .tap_read_buffer    (pair_read_buffer[pair]),
      .tap_read_slot      (pair_read_slot[pair]),
      .tap_read_bin       (pair_read_bin[pair]),
      .tap_twiddle_cosine (pair_twiddle_cosine[pair]),
      .tap_twiddle_sine   (pair_twiddle_sine[pair]),
      .tap_link           (pair_link[2*pair+1:2*pair])
    );
  end

endmodule
