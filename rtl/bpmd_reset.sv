// Reset synchronizers

module bpmd_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_reset,
  output logic handshake_clear,
  output logic port_block,
  output logic port_clear,
  output logic port_clear_seen
);

  logic core_run;
  logic port_run;
  logic core_run_seen;

  // Synchronize each reset into its own domain
  bpmd_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_run)
  );

  bpmd_sync u_port_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (port_run)
  );

  assign core_reset = !core_run;

  // Synchronize the core reset into reg_clk straight from the pin. The register side then blocks
  // acknowledges before the clk side clears its acknowledge toggle, which comes a few clk cycles later.
  bpmd_sync u_core_to_port (
    .clk      (reg_clk),
    .data_in  (rst_n),
    .data_out (core_run_seen)
  );

  // Clear the register side one cycle after blocking it. The clk side then sees this reset before the
  // request toggle falls, and after a core reset it stays cleared until the request toggle has fallen.
  always_ff @(posedge reg_clk) begin
    port_clear <= !port_run | !core_run_seen;
  end

  // Block transfers from the first cycle of either reset
  assign port_block = !port_run | !core_run_seen | port_clear;

  // Synchronize the register side reset back into clk
  bpmd_sync u_port_to_core (
    .clk      (clk),
    .data_in  (port_clear),
    .data_out (port_clear_seen)
  );

  assign handshake_clear = core_reset | port_clear_seen;

endmodule
