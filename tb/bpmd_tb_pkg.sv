// Testbench arithmetic

package bpmd_tb_pkg;

  // Twiddle width of the design under test, 12 unless BPMD_TWIDDLE_BITS is defined
`ifdef BPMD_TWIDDLE_BITS
  localparam int TWIDDLE_BITS = `BPMD_TWIDDLE_BITS;
`else
  localparam int TWIDDLE_BITS = 12;
`endif

  localparam int BINS = 256;
  localparam int SLOTS = 4;
  localparam int OUTPUT_MAX = 131071;
  localparam int OUTPUT_MIN = -131072;

  function automatic int signed_bin(input int n);
    return (n < BINS / 2) ? n : n - BINS;
  endfunction

  function automatic int phase_index(input int slot, input int n);
    return (slot * signed_bin(n)) & 1023;
  endfunction

  function automatic int sample_i(input logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic int sample_q(input logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  // Take the low W bits of a table half as a signed value
  function automatic int table_value(input logic [15:0] half, input int width);
    int value;
    value = int'(half) & ((1 << width) - 1);
    if (value >= (1 << (width - 1)))
      value = value - (1 << width);
    return value;
  endfunction

  // Apply the quadrant fix-up to a table word
  function automatic void twiddle(input logic [31:0] word, input int p, input int width,
                                  output int cos_value, output int sin_value);
    int c;
    int s;
    c = table_value(word[15:0], width);
    s = table_value(word[31:16], width);
    case (p >> 8)
      0: begin cos_value = c; sin_value = s; end
      1: begin cos_value = -s; sin_value = c; end
      2: begin cos_value = -c; sin_value = -s; end
      default: begin cos_value = s; sin_value = -c; end
    endcase
  endfunction

  // Rotate one sample with rounding half up
  function automatic void rotate(input int i, input int q, input int c, input int s, input int width,
                                 output int rotated_i, output int rotated_q);
    longint half;
    longint product_i;
    longint product_q;
    half = longint'(1) << (width - 2);
    product_i = longint'(i) * longint'(c) + longint'(q) * longint'(s) + half;
    product_q = longint'(q) * longint'(c) - longint'(i) * longint'(s) + half;
    rotated_i = int'(product_i >>> (width - 1));
    rotated_q = int'(product_q >>> (width - 1));
  endfunction

  function automatic int walsh_sign(input int transmit, input int slot);
    return ($countones(transmit & slot) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int output_value(input int total, input bit round_mode, output bit clipped);
    clipped = 1'b0;
    if (round_mode)
      return (total + 1) >>> 1;
    if (total > OUTPUT_MAX) begin
      clipped = 1'b1;
      return OUTPUT_MAX;
    end
    if (total < OUTPUT_MIN) begin
      clipped = 1'b1;
      return OUTPUT_MIN;
    end
    return total;
  endfunction

  function automatic logic [35:0] pack_output(input int out_i, input int out_q);
    logic [17:0] packed_i;
    logic [17:0] packed_q;
    packed_i = out_i[17:0];
    packed_q = out_q[17:0];
    return {packed_q, packed_i};
  endfunction

  // Decode one channel of one cell from its four slot samples and twiddles
  function automatic void decode_channel(input logic [3:0][31:0] words, input logic [3:0][31:0] cos_values,
                                         input logic [3:0][31:0] sin_values, input int width,
                                         input bit round_mode, output logic [3:0][35:0] beats,
                                         output logic [3:0] clipped);
    int rotated_i [SLOTS];
    int rotated_q [SLOTS];
    int total_i;
    int total_q;
    int out_i;
    int out_q;
    bit clip_i;
    bit clip_q;
    for (int k = 0; k < SLOTS; k++)
      rotate(sample_i(words[k]), sample_q(words[k]), int'(cos_values[k]), int'(sin_values[k]), width,
             rotated_i[k], rotated_q[k]);
    for (int j = 0; j < SLOTS; j++) begin
      total_i = 0;
      total_q = 0;
      for (int k = 0; k < SLOTS; k++) begin
        total_i += walsh_sign(j, k) * rotated_i[k];
        total_q += walsh_sign(j, k) * rotated_q[k];
      end
      out_i = output_value(total_i, round_mode, clip_i);
      out_q = output_value(total_q, round_mode, clip_q);
      beats[j] = pack_output(out_i, out_q);
      clipped[j] = clip_i | clip_q;
    end
  endfunction

  // Decode one cell of a partition's two channels with its mask and rounding
  function automatic logic [3:0][71:0] decode_pair(input logic [3:0][63:0] words, input logic [3:0][31:0] cos_values,
                                                  input logic [3:0][31:0] sin_values, input int width,
                                                  input bit round_mode, input logic [1:0] mask,
                                                  output int clipped_beats);
    logic [3:0][31:0] channel_words;
    logic [3:0][35:0] beats [2];
    logic [3:0]       clipped [2];
    logic [3:0][71:0] result;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < SLOTS; k++)
        channel_words[k] = words[k][32*m +: 32];
      decode_channel(channel_words, cos_values, sin_values, width, round_mode, beats[m], clipped[m]);
    end
    clipped_beats = 0;
    for (int j = 0; j < SLOTS; j++) begin
      result[j] = {mask[1] ? 36'd0 : beats[1][j], mask[0] ? 36'd0 : beats[0][j]};
      if ((clipped[0][j] && !mask[0]) || (clipped[1][j] && !mask[1]))
        clipped_beats++;
    end
    return result;
  endfunction

  // Make a sample that the rotation by this twiddle brings to the real axis
  function automatic logic [31:0] aligned_sample(input int c, input int s, input int amplitude, input int width);
    longint value_i;
    longint value_q;
    value_i = (longint'(amplitude) * c) / (longint'(1) << (width - 1));
    value_q = (longint'(amplitude) * s) / (longint'(1) << (width - 1));
    value_i = (value_i > 32767) ? 32767 : (value_i < -32768) ? -32768 : value_i;
    value_q = (value_q > 32767) ? 32767 : (value_q < -32768) ? -32768 : value_q;
    return {value_q[15:0], value_i[15:0]};
  endfunction

  // Step a 64-bit xorshift generator
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

endpackage
