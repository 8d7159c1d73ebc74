// Hadamard accumulator and output serializer

module bpmd_accumulator (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         reset,
  input  logic                         rotated_valid,
  input  logic [1:0]                   rotated_slot,
  input  logic [1:0][1:0][16:0]        rotated,
  input  logic                         round,
  input  logic [1:0]                   mask,
  output logic                         vc_valid,
  output logic [71:0]                  vc_data,
  output logic                         clipped
);

  logic [3:0]                   subtract;
  logic                         first;
  logic [1:0][3:0][1:0][18:0]   sum;
  logic [1:0][3:0][1:0][18:0]   sum_next;
  logic [1:0][3:1][1:0][18:0]   hold;
  logic [3:0]                   beat_select;
  logic                         beat_active;
  logic [1:0][1:0][18:0]        beat_sum;
  logic [1:0][1:0]              overflow;
  logic [1:0][1:0][17:0]        beat_value;
  logic                         beat_clipped;
  logic                         accumulate_clk;
  logic                         hold_clk;
  logic                         output_clk;

  // Decode each transmit's sign
  for (genvar transmit = 0; transmit < 4; transmit++) begin : g_sign
    bpmd_sign_decode #(
      .TRANSMIT (transmit)
    ) u_sign (
      .slot     (rotated_slot),
      .subtract (subtract[transmit])
    );
  end

  // Start a cell from zero feedback
  assign first = rotated_slot == 2'd0;

  // Add or subtract each rotated sample
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar transmit = 0; transmit < 4; transmit++) begin : g_transmit
      for (genvar component = 0; component < 2; component++) begin : g_component
        logic [18:0] feedback;
        logic [18:0] operand;

        assign feedback = first ? 19'd0 : sum[channel][transmit][component];
        assign operand = 19'(signed'(rotated[channel][component])) ^ {19{subtract[transmit]}};
        assign sum_next[channel][transmit][component] = feedback + operand + 19'(subtract[transmit]);
      end
    end
  end

  bpmd_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (rotated_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  // Clear the sums in reset, so that every output is known from the first cycle after it
  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // Step the beat select after slot 3
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_select <= 4'd0;
    end else begin
      beat_select <= {beat_select[2:0], rotated_valid & (rotated_slot == 2'd3)};
    end
  end

  assign beat_active = |beat_select;

  // Hold transmits 1 to 3 while the next cell accumulates
  // Transmit 0 leaves straight from the accumulators in the cycle the hold loads, so it needs no hold.
  bpmd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (beat_select[0] | reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  for (genvar channel = 0; channel < 2; channel++) begin : g_beat
    for (genvar transmit = 1; transmit < 4; transmit++) begin : g_hold
      always_ff @(posedge hold_clk) begin
        hold[channel][transmit] <= sum[channel][transmit];
      end
    end

    // Select the transmit of this beat
    assign beat_sum[channel] = (sum[channel][0] & {38{beat_select[0]}})
                             | (hold[channel][1] & {38{beat_select[1]}})
                             | (hold[channel][2] & {38{beat_select[2]}})
                             | (hold[channel][3] & {38{beat_select[3]}});

    for (genvar component = 0; component < 2; component++) begin : g_component
      logic [18:0] value;
      logic [17:0] rounded;
      logic [17:0] saturated;

      assign value = beat_sum[channel][component];

      // Round by one bit
      assign rounded = value[18:1] + 18'(value[0]);

      // Saturate to 18 bits
      assign overflow[channel][component] = value[18] != value[17];
      assign saturated = overflow[channel][component] ? {value[18], {17{!value[18]}}} : value[17:0];

      // Choose the conversion and apply the mask
      assign beat_value[channel][component] = mask[channel] ? 18'd0 : round ? rounded : saturated;
    end
  end

  // Flag a beat that clipped an unmasked channel
  assign beat_clipped = !round & ((!mask[0] & |overflow[0]) | (!mask[1] & |overflow[1]));

  // Register the beat at the vc_ port
  bpmd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (beat_active | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vc_data <= beat_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vc_valid <= 1'b0;
      clipped <= 1'b0;
    end else begin
      vc_valid <= beat_active;
      clipped <= beat_clipped;
    end
  end

endmodule
