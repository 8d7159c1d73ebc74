// Sample banks and read register

module bpmd_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_bin,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_bin,
  output logic        sample_valid,
  output logic [1:0]  sample_slot,
  output logic [63:0] sample
);

  logic [7:0]  write_select;
  logic [7:0]  read_select;
  logic [7:0]  bank_select;
  logic [63:0] bank_word [8];
  logic [63:0] read_word;
  logic        read_pending;
  logic [1:0]  pending_slot;
  logic        sample_clk;

  // Decode the banks of both commands
  always_comb begin
    write_select = 8'd0;
    read_select = 8'd0;
    write_select[{write_buffer, write_slot}] = write_valid;
    read_select[{read_buffer, read_slot}] = read_valid;
  end

  // Steer commands to the eight macros
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bpmd_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_select[bank] | read_select[bank]),
      .write      (write_select[bank]),
      .address    (write_select[bank] ? write_bin : read_bin),
      .write_data (write_data),
      .read_data  (bank_word[bank])
    );
  end

  // Check that no bank is read and written at once
  // The check waits for the valids to be cleared by reset.
  always @(posedge clk) begin
    if (!reset) begin
      assert ((write_select & read_select) == 8'd0);
    end
  end

  // Register the bank being read
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= 8'd0;
    end else begin
      bank_select <= read_select;
    end
  end

  // Select the word of the bank read
  always_comb begin
    read_word = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      read_word = read_word | (bank_word[bank] & {64{bank_select[bank]}});
    end
  end

  // Recover valid and slot from the select
  assign read_pending = |bank_select;
  assign pending_slot[0] = bank_select[1] | bank_select[3] | bank_select[5] | bank_select[7];
  assign pending_slot[1] = bank_select[2] | bank_select[3] | bank_select[6] | bank_select[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_pending;
    end
  end

  // Load the read register in read cycles only
  bpmd_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (read_pending | reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= read_word;
    sample_slot <= pending_slot;
  end

endmodule
