// BPM-MIMO decoder top

module bpmd_top #(
  parameter int TWIDDLE_BITS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_valid,
  input  logic [511:0] fft_data,
  output logic         ang_valid,
  output logic [575:0] ang_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                         core_reset;
  logic                         handshake_clear;
  logic                         port_block;
  logic                         port_clear;
  logic                         port_clear_seen;
  logic                         beat_valid;
  logic                         write_valid;
  logic                         write_buffer;
  logic [1:0]                   write_slot;
  logic [7:0]                   write_bin;
  logic                         next_valid;
  logic [1:0]                   next_slot;
  logic [7:0]                   next_bin;
  logic                         read_valid;
  logic                         read_buffer;
  logic [1:0]                   read_slot;
  logic [7:0]                   read_bin;
  logic                         busy;
  logic                         enabled;
  logic [31:0]                  beat_count;
  logic                         enable_request;
  logic                         disable_request;
  logic                         twiddle_valid;
  logic [TWIDDLE_BITS-1:0]      twiddle_cosine;
  logic [TWIDDLE_BITS-1:0]      twiddle_sine;
  logic                         table_select;
  logic                         table_write;
  logic [7:0]                   table_address;
  logic [31:0]                  table_write_data;
  logic [31:0]                  table_read_data;
  logic                         request_toggle;
  logic                         request_write;
  logic [15:0]                  request_address;
  logic [31:0]                  request_write_data;
  logic                         acknowledge_toggle;
  logic [31:0]                  response_data;
  logic                         link_idle;
  logic                         link_done;
  logic [15:0]                  link_answer;
  logic                         link_start;
  logic                         link_write;
  logic [2:0]                   link_partition;
  logic [5:0]                   link_register;
  logic [15:0]                  link_data;
  logic [7:0]                   link_out;
  logic [7:0]                   link_in;
  logic [3:0]                   pair_mid_reset;
  logic [3:0]                   pair_reset_n;
  logic [3:0]                   pair_write_valid;
  logic [3:0]                   pair_write_buffer;
  logic [3:0][1:0]              pair_write_slot;
  logic [3:0][7:0]              pair_write_bin;
  logic [3:0][127:0]            pair_write_data;
  logic [3:0]                   pair_read_valid;
  logic [3:0]                   pair_read_buffer;
  logic [3:0][1:0]              pair_read_slot;
  logic [3:0][7:0]              pair_read_bin;
  logic [3:0][TWIDDLE_BITS-1:0] pair_twiddle_cosine;
  logic [3:0][TWIDDLE_BITS-1:0] pair_twiddle_sine;
  logic [7:0]                   cfg_sdi;
  logic [7:0]                   cfg_sdo;
  logic [7:0]                   vc_valid;
  logic [7:0][71:0]             vc_data;
  logic [7:0][3:0]              part_scan_out;

  // Synchronize the resets
  bpmd_reset u_reset (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .core_reset      (core_reset),
    .handshake_clear (handshake_clear),
    .port_block      (port_block),
    .port_clear      (port_clear),
    .port_clear_seen (port_clear_seen)
  );

  // Register port on reg_clk
  bpmd_reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .port_block         (port_block),
    .port_clear         (port_clear),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

  // Register file on clk
  bpmd_reg_file u_reg_file (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .handshake_clear    (handshake_clear),
    .port_clear_seen    (port_clear_seen),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .busy               (busy),
    .enabled            (enabled),
    .beat_count         (beat_count),
    .enable_request     (enable_request),
    .disable_request    (disable_request),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .link_idle          (link_idle),
    .link_done          (link_done),
    .link_answer        (link_answer),
    .link_start         (link_start),
    .link_write         (link_write),
    .link_partition     (link_partition),
    .link_register      (link_register),
    .link_data          (link_data)
  );

  // Link master
  bpmd_link_master u_link_master (
    .clk              (clk),
    .core_reset       (core_reset),
    .start            (link_start),
    .write            (link_write),
    .partition        (link_partition),
    .register_address (link_register),
    .data             (link_data),
    .idle             (link_idle),
    .done             (link_done),
    .answer           (link_answer),
    .link_out         (link_out),
    .link_in          (link_in)
  );

  // Sequencer
  bpmd_sequencer u_sequencer (
    .clk             (clk),
    .core_reset      (core_reset),
    .beat_valid      (beat_valid),
    .enable_request  (enable_request),
    .disable_request (disable_request),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_slot      (write_slot),
    .write_bin       (write_bin),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_bin        (next_bin),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_slot       (read_slot),
    .read_bin        (read_bin),
    .busy            (busy),
    .enabled         (enabled),
    .beat_count      (beat_count)
  );

  // Phase generator
  bpmd_phase_gen #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_phase_gen (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .next_bin         (next_bin),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .twiddle_valid    (twiddle_valid),
    .twiddle_cosine   (twiddle_cosine),
    .twiddle_sine     (twiddle_sine)
  );

  // Input register and spine stages up to the pairs
  bpmd_input_fanout #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_input_fanout (
    .clk                 (clk),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .fft_valid           (fft_valid),
    .fft_data            (fft_data),
    .beat_valid          (beat_valid),
    .write_valid         (write_valid),
    .write_buffer        (write_buffer),
    .write_slot          (write_slot),
    .write_bin           (write_bin),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_slot           (read_slot),
    .read_bin            (read_bin),
    .twiddle_valid       (twiddle_valid),
    .twiddle_cosine      (twiddle_cosine),
    .twiddle_sine        (twiddle_sine),
    .link_out            (link_out),
    .pair_mid_reset      (pair_mid_reset),
    .pair_reset_n        (pair_reset_n),
    .pair_write_valid    (pair_write_valid),
    .pair_write_buffer   (pair_write_buffer),
    .pair_write_slot     (pair_write_slot),
    .pair_write_bin      (pair_write_bin),
    .pair_write_data     (pair_write_data),
    .pair_read_valid     (pair_read_valid),
    .pair_read_buffer    (pair_read_buffer),
    .pair_read_slot      (pair_read_slot),
    .pair_read_bin       (pair_read_bin),
    .pair_twiddle_cosine (pair_twiddle_cosine),
    .pair_twiddle_sine   (pair_twiddle_sine),
    .pair_link           (cfg_sdi)
  );

  // Spine stages back and output register
  bpmd_output_gather u_output_gather (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .pair_mid_reset (pair_mid_reset),
    .pair_reset_n   (pair_reset_n),
    .vc_valid       (vc_valid),
    .vc_data        (vc_data),
    .cfg_sdo        (cfg_sdo),
    .ang_valid      (ang_valid),
    .ang_data       (ang_data),
    .link_in        (link_in)
  );

  // Partitions, pair q as 2q west and 2q+1 east

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part0 (
    .clk       (clk),
    .rst_n     (pair_reset_n[0]),
    .wr_valid  (pair_write_valid[0]),
    .wr_buffer (pair_write_buffer[0]),
    .wr_slot   (pair_write_slot[0]),
    .wr_bin    (pair_write_bin[0]),
    .wr_data   (pair_write_data[0][63:0]),
    .rd_valid  (pair_read_valid[0]),
    .rd_buffer (pair_read_buffer[0]),
    .rd_slot   (pair_read_slot[0]),
    .rd_bin    (pair_read_bin[0]),
    .ph_cos    (pair_twiddle_cosine[0]),
    .ph_sin    (pair_twiddle_sine[0]),
    .vc_valid  (vc_valid[0]),
    .vc_data   (vc_data[0]),
    .cfg_sdi   (cfg_sdi[0]),
    .cfg_sdo   (cfg_sdo[0]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[0][2:0], scan_in[0]}),
    .scan_out  (part_scan_out[0])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part1 (
    .clk       (clk),
    .rst_n     (pair_reset_n[0]),
    .wr_valid  (pair_write_valid[0]),
    .wr_buffer (pair_write_buffer[0]),
    .wr_slot   (pair_write_slot[0]),
    .wr_bin    (pair_write_bin[0]),
    .wr_data   (pair_write_data[0][127:64]),
    .rd_valid  (pair_read_valid[0]),
    .rd_buffer (pair_read_buffer[0]),
    .rd_slot   (pair_read_slot[0]),
    .rd_bin    (pair_read_bin[0]),
    .ph_cos    (pair_twiddle_cosine[0]),
    .ph_sin    (pair_twiddle_sine[0]),
    .vc_valid  (vc_valid[1]),
    .vc_data   (vc_data[1]),
    .cfg_sdi   (cfg_sdi[1]),
    .cfg_sdo   (cfg_sdo[1]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[1][2:0], scan_in[1]}),
    .scan_out  (part_scan_out[1])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part2 (
    .clk       (clk),
    .rst_n     (pair_reset_n[1]),
    .wr_valid  (pair_write_valid[1]),
    .wr_buffer (pair_write_buffer[1]),
    .wr_slot   (pair_write_slot[1]),
    .wr_bin    (pair_write_bin[1]),
    .wr_data   (pair_write_data[1][63:0]),
    .rd_valid  (pair_read_valid[1]),
    .rd_buffer (pair_read_buffer[1]),
    .rd_slot   (pair_read_slot[1]),
    .rd_bin    (pair_read_bin[1]),
    .ph_cos    (pair_twiddle_cosine[1]),
    .ph_sin    (pair_twiddle_sine[1]),
    .vc_valid  (vc_valid[2]),
    .vc_data   (vc_data[2]),
    .cfg_sdi   (cfg_sdi[2]),
    .cfg_sdo   (cfg_sdo[2]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[2][2:0], scan_in[2]}),
    .scan_out  (part_scan_out[2])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part3 (
    .clk       (clk),
    .rst_n     (pair_reset_n[1]),
    .wr_valid  (pair_write_valid[1]),
    .wr_buffer (pair_write_buffer[1]),
    .wr_slot   (pair_write_slot[1]),
    .wr_bin    (pair_write_bin[1]),
    .wr_data   (pair_write_data[1][127:64]),
    .rd_valid  (pair_read_valid[1]),
    .rd_buffer (pair_read_buffer[1]),
    .rd_slot   (pair_read_slot[1]),
    .rd_bin    (pair_read_bin[1]),
    .ph_cos    (pair_twiddle_cosine[1]),
    .ph_sin    (pair_twiddle_sine[1]),
    .vc_valid  (vc_valid[3]),
    .vc_data   (vc_data[3]),
    .cfg_sdi   (cfg_sdi[3]),
    .cfg_sdo   (cfg_sdo[3]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[3][2:0], scan_in[3]}),
    .scan_out  (part_scan_out[3])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part4 (
    .clk       (clk),
    .rst_n     (pair_reset_n[2]),
    .wr_valid  (pair_write_valid[2]),
    .wr_buffer (pair_write_buffer[2]),
    .wr_slot   (pair_write_slot[2]),
    .wr_bin    (pair_write_bin[2]),
    .wr_data   (pair_write_data[2][63:0]),
    .rd_valid  (pair_read_valid[2]),
    .rd_buffer (pair_read_buffer[2]),
    .rd_slot   (pair_read_slot[2]),
    .rd_bin    (pair_read_bin[2]),
    .ph_cos    (pair_twiddle_cosine[2]),
    .ph_sin    (pair_twiddle_sine[2]),
    .vc_valid  (vc_valid[4]),
    .vc_data   (vc_data[4]),
    .cfg_sdi   (cfg_sdi[4]),
    .cfg_sdo   (cfg_sdo[4]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[4][2:0], scan_in[4]}),
    .scan_out  (part_scan_out[4])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part5 (
    .clk       (clk),
    .rst_n     (pair_reset_n[2]),
    .wr_valid  (pair_write_valid[2]),
    .wr_buffer (pair_write_buffer[2]),
    .wr_slot   (pair_write_slot[2]),
    .wr_bin    (pair_write_bin[2]),
    .wr_data   (pair_write_data[2][127:64]),
    .rd_valid  (pair_read_valid[2]),
    .rd_buffer (pair_read_buffer[2]),
    .rd_slot   (pair_read_slot[2]),
    .rd_bin    (pair_read_bin[2]),
    .ph_cos    (pair_twiddle_cosine[2]),
    .ph_sin    (pair_twiddle_sine[2]),
    .vc_valid  (vc_valid[5]),
    .vc_data   (vc_data[5]),
    .cfg_sdi   (cfg_sdi[5]),
    .cfg_sdo   (cfg_sdo[5]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[5][2:0], scan_in[5]}),
    .scan_out  (part_scan_out[5])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part6 (
    .clk       (clk),
    .rst_n     (pair_reset_n[3]),
    .wr_valid  (pair_write_valid[3]),
    .wr_buffer (pair_write_buffer[3]),
    .wr_slot   (pair_write_slot[3]),
    .wr_bin    (pair_write_bin[3]),
    .wr_data   (pair_write_data[3][63:0]),
    .rd_valid  (pair_read_valid[3]),
    .rd_buffer (pair_read_buffer[3]),
    .rd_slot   (pair_read_slot[3]),
    .rd_bin    (pair_read_bin[3]),
    .ph_cos    (pair_twiddle_cosine[3]),
    .ph_sin    (pair_twiddle_sine[3]),
    .vc_valid  (vc_valid[6]),
    .vc_data   (vc_data[6]),
    .cfg_sdi   (cfg_sdi[6]),
    .cfg_sdo   (cfg_sdo[6]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[6][2:0], scan_in[6]}),
    .scan_out  (part_scan_out[6])
  );

  bpmd_part #(
    .TWIDDLE_BITS (TWIDDLE_BITS)
  ) u_part7 (
    .clk       (clk),
    .rst_n     (pair_reset_n[3]),
    .wr_valid  (pair_write_valid[3]),
    .wr_buffer (pair_write_buffer[3]),
    .wr_slot   (pair_write_slot[3]),
    .wr_bin    (pair_write_bin[3]),
    .wr_data   (pair_write_data[3][127:64]),
    .rd_valid  (pair_read_valid[3]),
    .rd_buffer (pair_read_buffer[3]),
    .rd_slot   (pair_read_slot[3]),
    .rd_bin    (pair_read_bin[3]),
    .ph_cos    (pair_twiddle_cosine[3]),
    .ph_sin    (pair_twiddle_sine[3]),
    .vc_valid  (vc_valid[7]),
    .vc_data   (vc_data[7]),
    .cfg_sdi   (cfg_sdi[7]),
    .cfg_sdo   (cfg_sdo[7]),
    .scan_en   (scan_en),
    .scan_in   ({part_scan_out[7][2:0], scan_in[7]}),
    .scan_out  (part_scan_out[7])
  );

  // Pass partition chains through; the flow stitches the top's own flops
  for (genvar part = 0; part < 8; part++) begin : g_scan
    assign scan_out[part] = part_scan_out[part][3];
  end

  assign scan_out[8] = 1'b0;

endmodule
