// Spine gather and output register

module bpmd_output_gather (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                core_reset,
  input  logic [3:0]          pair_mid_reset,
  input  logic [3:0]          pair_reset_n,
  input  logic [7:0]          vc_valid,
  input  logic [7:0][71:0]    vc_data,
  input  logic [7:0]          cfg_sdo,
  output logic                ang_valid,
  output logic [575:0]        ang_data,
  output logic [7:0]          link_in
);

  logic [3:0] pair_valid;

  // Bring each pair's beats and link bits down the spine
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic         tap_valid;
    logic [143:0] tap_data;
    logic [1:0]   tap_link;
    logic         mid_valid;
    logic [143:0] mid_data;
    logic [1:0]   mid_link;
    logic [143:0] output_data;
    logic         tap_clk;
    logic         mid_clk;
    logic         output_clk;

    // Register the pair's beat at its tap
    always_ff @(posedge clk) begin
      if (!pair_reset_n[pair]) begin
        tap_valid <= 1'b0;
        tap_link <= 2'd0;
      end else begin
        tap_valid <= vc_valid[2*pair] | vc_valid[2*pair+1];
        tap_link <= cfg_sdo[2*pair+1:2*pair];
      end
    end

    bpmd_clock_gate u_tap_gate (
      .clk       (clk),
      .enable    (vc_valid[2*pair] | vc_valid[2*pair+1] | !pair_reset_n[pair]),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_data <= {vc_data[2*pair+1], vc_data[2*pair]};
    end

    // Register it again at mid-spine
    always_ff @(posedge clk) begin
      if (pair_mid_reset[pair]) begin
        mid_valid <= 1'b0;
        mid_link <= 2'd0;
      end else begin
        mid_valid <= tap_valid;
        mid_link <= tap_link;
      end
    end

    bpmd_clock_gate u_mid_gate (
      .clk       (clk),
      .enable    (tap_valid | pair_mid_reset[pair]),
      .scan_en   (scan_en),
      .gated_clk (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      mid_data <= tap_data;
    end

    // Load the pair's slice of the output register
    bpmd_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (mid_valid | core_reset),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= mid_data;
    end

    assign ang_data[144*pair+143:144*pair] = output_data;
    assign pair_valid[pair] = mid_valid;
    assign link_in[2*pair+1:2*pair] = mid_link;
  end

  // Register the output valid
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ang_valid <= 1'b0;
    end else begin
      ang_valid <= |pair_valid;
    end
  end

  // Check that all pairs deliver in the same cycle
  always @(posedge clk) begin
    if (!core_reset) begin
      assert ((pair_valid == 4'd0) || (pair_valid == 4'hF));
    end
  end

endmodule
