// BPM-MIMO decoder partition

module bpmd_part #(
  parameter int TWIDDLE_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    wr_valid,
  input  logic                    wr_buffer,
  input  logic [1:0]              wr_slot,
  input  logic [7:0]              wr_bin,
  input  logic [63:0]             wr_data,
  input  logic                    rd_valid,
  input  logic                    rd_buffer,
  input  logic [1:0]              rd_slot,
  input  logic [7:0]              rd_bin,
  input  logic [TWIDDLE_BITS-1:0] ph_cos,
  input  logic [TWIDDLE_BITS-1:0] ph_sin,
  output logic                    vc_valid,
  output logic [71:0]             vc_data,
  input  logic                    cfg_sdi,
  output logic                    cfg_sdo,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                    reset;
  logic                    write_valid;
  logic                    write_buffer;
  logic [1:0]              write_slot;
  logic [7:0]              write_bin;
  logic [63:0]             write_data;
  logic                    read_valid;
  logic                    read_buffer;
  logic [1:0]              read_slot;
  logic [7:0]              read_bin;
  logic                    link_in;
  logic                    sample_valid;
  logic [1:0]              sample_slot;
  logic [63:0]             sample;
  logic                    rotated_valid;
  logic [1:0]              rotated_slot;
  logic [1:0][1:0][16:0]   rotated;
  logic                    round;
  logic [1:0]              mask;
  logic                    clipped;

  // Leave the chains to scan insertion
  assign scan_out = 4'd0;

  bpmd_part_ports u_ports (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_buffer      (wr_buffer),
    .wr_slot        (wr_slot),
    .wr_bin         (wr_bin),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_buffer      (rd_buffer),
    .rd_slot        (rd_slot),
    .rd_bin         (rd_bin),
    .cfg_sdi        (cfg_sdi),
    .reset          (reset),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_slot     (write_slot),
    .write_bin      (write_bin),
    .write_data     (write_data),
    .read_valid     (read_valid),
    .read_buffer    (read_buffer),
    .read_slot      (read_slot),
    .read_bin       (read_bin),
    .link_in        (link_in)
  );

  bpmd_bank u_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_slot   (write_slot),
    .write_bin    (write_bin),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_buffer  (read_buffer),
    .read_slot    (read_slot),
    .read_bin     (read_bin),
    .sample_valid (sample_valid),
    .sample_slot  (sample_slot),
    .sample       (sample)
  );

  bpmd_rotator #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_rotator (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample         (sample),
    .ph_cos         (ph_cos),
    .ph_sin         (ph_sin),
    .rotated_valid  (rotated_valid),
    .rotated_slot   (rotated_slot),
    .rotated        (rotated)
  );

  bpmd_accumulator u_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .rotated_valid (rotated_valid),
    .rotated_slot  (rotated_slot),
    .rotated       (rotated),
    .round         (round),
    .mask          (mask),
    .vc_valid      (vc_valid),
    .vc_data       (vc_data),
    .clipped       (clipped)
  );

  bpmd_link_slave u_link (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset),
    .link_in (link_in),
    .clipped (clipped),
    .cfg_sdo (cfg_sdo),
    .round   (round),
    .mask    (mask)
  );

endmodule
