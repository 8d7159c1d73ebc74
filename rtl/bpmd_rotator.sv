// Twiddle rotator of both channels

module bpmd_rotator #(
  parameter int TWIDDLE_BITS = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    sample_valid,
  input  logic [1:0]              sample_slot,
  input  logic [63:0]             sample,
  input  logic [TWIDDLE_BITS-1:0] ph_cos,
  input  logic [TWIDDLE_BITS-1:0] ph_sin,
  output logic                    rotated_valid,
  output logic [1:0]              rotated_slot,
  output logic [1:0][1:0][16:0]   rotated
);

  logic       product_valid;
  logic [1:0] product_slot;
  logic       products_clk;
  logic       sums_clk;

  // Gate each stage on the valid entering it
  bpmd_clock_gate u_products_gate (
    .clk       (clk),
    .enable    (sample_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (products_clk)
  );

  bpmd_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (product_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  // Rotate channel 2p and 2p+1
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    bpmd_complex_multiplier #(
      .TWIDDLE_BITS (TWIDDLE_BITS)
    ) u_multiplier (
      .clk          (clk),
      .products_clk (products_clk),
      .sums_clk     (sums_clk),
      .sample_i     (sample[32*channel+15:32*channel]),
      .sample_q     (sample[32*channel+31:32*channel+16]),
      .ph_cos       (ph_cos),
      .ph_sin       (ph_sin),
      .rotated_i    (rotated[channel][0]),
      .rotated_q    (rotated[channel][1])
    );
  end

  // Carry valid and slot along
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      rotated_valid <= product_valid;
    end
  end

  always_ff @(posedge products_clk) begin
    product_slot <= sample_slot;
  end

  always_ff @(posedge sums_clk) begin
    rotated_slot <= product_slot;
  end

endmodule
