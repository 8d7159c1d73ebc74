// Phase generator and twiddle table

module bpmd_phase_gen #(
  parameter int TWIDDLE_BITS = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    core_reset,
  input  logic                    next_valid,
  input  logic [1:0]              next_slot,
  input  logic [7:0]              next_bin,
  input  logic                    table_select,
  input  logic                    table_write,
  input  logic [7:0]              table_address,
  input  logic [31:0]             table_write_data,
  output logic [31:0]             table_read_data,
  output logic                    twiddle_valid,
  output logic [TWIDDLE_BITS-1:0] twiddle_cosine,
  output logic [TWIDDLE_BITS-1:0] twiddle_sine
);

  logic [9:0]              signed_bin;
  logic [9:0]              double_bin;
  logic [9:0]              phase;
  logic                    index_valid;
  logic [9:0]              phase_index;
  logic                    lookup_valid;
  logic [1:0]              quadrant;
  logic [TWIDDLE_BITS-1:0] entry_cosine;
  logic [TWIDDLE_BITS-1:0] entry_sine;
  logic [TWIDDLE_BITS-1:0] cosine;
  logic [TWIDDLE_BITS-1:0] sine;
  logic                    twiddle_clk;

  // Form the phase index (k d) mod 1024 of the next read
  assign signed_bin = {{2{next_bin[7]}}, next_bin};
  assign double_bin = {signed_bin[8:0], 1'b0};

  always_comb begin
    case (next_slot)
      2'd0: phase = 10'd0;
      2'd1: phase = signed_bin;
      2'd2: phase = double_bin;
      default: phase = signed_bin + double_bin;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase_index <= phase;
  end

  // Read the table, and give its port to the register file while idle
  bpmd_sram_256x32 u_table (
    .clk        (clk),
    .enable     (index_valid | table_select),
    .write      (table_write & !index_valid),
    .address    (index_valid ? phase_index[7:0] : table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Carry the quadrant past the table
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    quadrant <= phase_index[9:8];
  end

  // Turn the entry into the quadrant
  assign entry_cosine = table_read_data[TWIDDLE_BITS-1:0];
  assign entry_sine = table_read_data[TWIDDLE_BITS+15:16];

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = entry_cosine;
        sine = entry_sine;
      end
      2'd1: begin
        cosine = -entry_sine;
        sine = entry_cosine;
      end
      2'd2: begin
        cosine = -entry_cosine;
        sine = -entry_sine;
      end
      default: begin
        cosine = entry_sine;
        sine = -entry_cosine;
      end
    endcase
  end

  // Register the twiddle for the spine
  bpmd_clock_gate u_twiddle_gate (
    .clk       (clk),
    .enable    (lookup_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_cosine <= cosine;
    twiddle_sine <= sine;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      twiddle_valid <= 1'b0;
    end else begin
      twiddle_valid <= lookup_valid;
    end
  end

  // Check that the table port is never shared
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(index_valid && table_select));
    end
  end

endmodule
