// Complex multiplier by the conjugate twiddle

module bpmd_complex_multiplier #(
  parameter int TWIDDLE_BITS = 16
) (
  input  logic                           clk,
  input  logic                           products_clk,
  input  logic                           sums_clk,
  input  logic signed [15:0]             sample_i,
  input  logic signed [15:0]             sample_q,
  input  logic signed [TWIDDLE_BITS-1:0] ph_cos,
  input  logic signed [TWIDDLE_BITS-1:0] ph_sin,
  output logic signed [16:0]             rotated_i,
  output logic signed [16:0]             rotated_q
);

  localparam int HIGH_BITS = TWIDDLE_BITS - 8;
  localparam int SUM_BITS = 17 + TWIDDLE_BITS;
  localparam logic signed [SUM_BITS-1:0] HALF = 1 <<< (TWIDDLE_BITS - 2);

  logic signed [TWIDDLE_BITS-1:0] cosine;
  logic signed [TWIDDLE_BITS-1:0] sine;
  logic signed [HIGH_BITS-1:0]  cosine_high;
  logic signed [HIGH_BITS-1:0]  sine_high;
  logic signed [8:0]            cosine_low;
  logic signed [8:0]            sine_low;
  logic signed [15+HIGH_BITS:0] ic_high;
  logic signed [15+HIGH_BITS:0] qs_high;
  logic signed [15+HIGH_BITS:0] qc_high;
  logic signed [15+HIGH_BITS:0] is_high;
  logic signed [24:0]           ic_low;
  logic signed [24:0]           qs_low;
  logic signed [24:0]           qc_low;
  logic signed [24:0]           is_low;
  logic signed [SUM_BITS-1:0]   sum_i;
  logic signed [SUM_BITS-1:0]   sum_q;

  // Register the twiddle at the pin, once for each channel
  // Each bit feeds four partial-product arrays in each channel, so one shared register needed a buffer tree
  // that cost 264 ps at the slow corner.
  always_ff @(posedge clk) begin
    cosine <= ph_cos;
    sine <= ph_sin;
  end

  // Split each twiddle into a signed high part and an unsigned low byte
  // A full 16 x 16 product does not fit one cycle at the slow corner, so stage 1 forms eight 16 x 8 products and
  // stage 2 adds them.
  assign cosine_high = cosine[TWIDDLE_BITS-1:8];
  assign sine_high = sine[TWIDDLE_BITS-1:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_low = {1'b0, sine[7:0]};

  // Stage 1: form the partial products
  always_ff @(posedge products_clk) begin
    ic_high <= sample_i * cosine_high;
    qs_high <= sample_q * sine_high;
    qc_high <= sample_q * cosine_high;
    is_high <= sample_i * sine_high;
    ic_low <= sample_i * cosine_low;
    qs_low <= sample_q * sine_low;
    qc_low <= sample_q * cosine_low;
    is_low <= sample_i * sine_low;
  end

  // Stage 2: add, round half up and drop the fraction
  assign sum_i = (SUM_BITS'(ic_high) <<< 8) + SUM_BITS'(ic_low) + (SUM_BITS'(qs_high) <<< 8) + SUM_BITS'(qs_low) + HALF;
  assign sum_q = (SUM_BITS'(qc_high) <<< 8) + SUM_BITS'(qc_low) - (SUM_BITS'(is_high) <<< 8) - SUM_BITS'(is_low) + HALF;

  always_ff @(posedge sums_clk) begin
    rotated_i <= 17'(sum_i >>> (TWIDDLE_BITS - 1));
    rotated_q <= 17'(sum_q >>> (TWIDDLE_BITS - 1));
  end

endmodule
