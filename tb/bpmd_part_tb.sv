// Partition testbench

module bpmd_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpmd_tb_pkg::*;

  localparam int W = TWIDDLE_BITS;
  localparam int ROTATION_CASES = 80;
  localparam int CELL_CASES = 136;
  localparam int RING = 64;
  localparam int LINK_CONTROL = 0;
  localparam int LINK_SAT_COUNT = 1;
  localparam int SAT_COUNT_MAX = 65535;
  localparam int RESET_CYCLES = 16;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_buffer = 1'b0;
  logic [1:0]  wr_slot = '0;
  logic [7:0]  wr_bin = '0;
  logic [63:0] wr_data = '0;
  logic        rd_valid = 1'b0;
  logic        rd_buffer = 1'b0;
  logic [1:0]  rd_slot = '0;
  logic [7:0]  rd_bin = '0;
  logic [W-1:0] ph_cos = '0;
  logic [W-1:0] ph_sin = '0;
  logic        vc_valid;
  logic [71:0] vc_data;
  logic        cfg_sdi = 1'b0;
  logic        cfg_sdo;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  bpmd_part #(
    .TWIDDLE_BITS (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_slot   (wr_slot),
    .wr_bin    (wr_bin),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_buffer (rd_buffer),
    .rd_slot   (rd_slot),
    .rd_bin    (rd_bin),
    .ph_cos    (ph_cos),
    .ph_sin    (ph_sin),
    .vc_valid  (vc_valid),
    .vc_data   (vc_data),
    .cfg_sdi   (cfg_sdi),
    .cfg_sdo   (cfg_sdo),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string       test_name = "stream";
  real         period_ns = 0.9375;
  longint      cycle = 0;
  int          errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Reference data
  logic [31:0]  table_words [BINS];
  logic [87:0]  rotation_cases [ROTATION_CASES];
  logic [567:0] cell_cases [CELL_CASES];

  // Bank contents as written
  logic [63:0] bank_model [2][SLOTS][BINS];
  bit          bank_written [2][SLOTS][BINS];

  // Command queues: writes {release cells, buffer, slot, bin, data}, cells {model beats, buffer, bin}
  logic [75:0] write_queue [$];
  logic [9:0]  pending_cells [$];
  logic [9:0]  cell_queue [$];
  logic [3:0][71:0] model_beats [$];
  int          write_gap_percent = 0;
  int          cell_gap_percent = 0;
  int          cell_gap_max = 0;
  bit          random_twiddle = 1'b0;
  int          cell_gap = 0;
  int          cell_slot = -1;
  logic        cell_buffer = 1'b0;
  logic [7:0]  cell_bin = '0;
  logic [3:0][63:0] cell_words = '0;
  logic [3:0][31:0] cell_cos = '0;
  logic [3:0][31:0] cell_sin = '0;
  bit          cell_from_model = 1'b0;
  longint      cells_done = 0;
  longint      write_stalls = 0;

  // Scheduled phase words and expected beats
  bit          ph_ring_valid [RING];
  logic [W-1:0] ph_ring_cos [RING];
  logic [W-1:0] ph_ring_sin [RING];
  bit          expect_valid [RING];
  logic [71:0] expect_data [RING];
  longint      beats_checked = 0;
  logic [71:0] last_beat = '0;
  bit          beat_seen = 1'b0;

  // Configuration as written over the link
  bit          config_round = 1'b0;
  logic [1:0]  config_mask = '0;
  int          sat_expected = 0;

  // Reset and link state
  longint      reset_start = 0;
  longint      resume_cycle = 0;
  bit          link_abort = 1'b0;
  bit          link_answering = 1'b0;
  longint      link_answer_last = -1;
  realtime     link_free_time = -1.0;
  int          link_latency_min = 100;
  int          link_latency_max = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic logic [63:0] random64();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    #(500_000.0 * period_ns);
    fail("watchdog expired");
    $finish;
  end

  function automatic logic [3:0][71:0] decode_cell(input logic [3:0][63:0] words, input logic [3:0][31:0] cos_values,
                                                  input logic [3:0][31:0] sin_values, input bit round_mode,
                                                  input logic [1:0] mask, output int clipped_beats);
    return decode_pair(words, cos_values, sin_values, W, round_mode, mask, clipped_beats);
  endfunction

  function automatic void table_twiddle(input int p, output int cos_value, output int sin_value);
    twiddle(table_words[p & 255], p, W, cos_value, sin_value);
  endfunction

  // Check the reference files and the bench arithmetic against the model
  task automatic load_cases();
    logic [3:0][63:0] words;
    logic [3:0][31:0] cos_values;
    logic [3:0][31:0] sin_values;
    logic [3:0][71:0] beats;
    int c;
    int s;
    int clips;
    int rotated_i;
    int rotated_q;
    $readmemh($sformatf("tests/cases/twiddle_w%0d.hex", W), table_words);
    $readmemh($sformatf("tests/cases/rotation_w%0d.hex", W), rotation_cases);
    $readmemh($sformatf("tests/cases/cells_w%0d.hex", W), cell_cases);
    if (table_words[0] !== 32'((1 << (W - 1)) - 1))
      fail("phase table file not read");
    for (int v = 0; v < ROTATION_CASES; v++) begin
      if (rotation_cases[v][87:84] !== 4'h1)
        fail($sformatf("rotation case %0d missing", v));
      table_twiddle(phase_index(int'(rotation_cases[v][83:80]), int'(rotation_cases[v][79:72])), c, s);
      rotate(int'(signed'(rotation_cases[v][71:56])), int'(signed'(rotation_cases[v][55:40])), c, s, W,
             rotated_i, rotated_q);
      if (rotated_i != int'(signed'(rotation_cases[v][39:20])) || rotated_q != int'(signed'(rotation_cases[v][19:0])))
        fail($sformatf("bench rotation disagrees with the model in case %0d", v));
    end
    for (int v = 0; v < CELL_CASES; v++) begin
      if (cell_cases[v][567:564] != 4'h1)
        continue;
      for (int k = 0; k < SLOTS; k++) begin
        words[k] = cell_cases[v][543 - 64*k -: 64];
        table_twiddle(phase_index(k, int'(cell_cases[v][563:556])), c, s);
        cos_values[k] = c;
        sin_values[k] = s;
      end
      beats = decode_cell(words, cos_values, sin_values, cell_cases[v][552], cell_cases[v][549:548], clips);
      for (int j = 0; j < SLOTS; j++)
        if (beats[j] !== cell_cases[v][287 - 72*j -: 72])
          fail($sformatf("bench cell decode disagrees with the model in case %0d beat %0d", v, j));
      if (clips != int'(cell_cases[v][547:544]))
        fail($sformatf("bench clip count disagrees with the model in case %0d", v));
    end
    $display("checked bench arithmetic against %0d rotation and %0d cell cases of the model", ROTATION_CASES,
             CELL_CASES);
  endtask

  // Check outputs of this cycle
  task automatic check_outputs();
    int slot;
    bit grace;
    slot = int'(cycle % 64'(RING));
    grace = (cycle >= reset_start) && (cycle < reset_start + 3);

    // Flush beats that a reset has cut
    if (cycle == reset_start + 3)
      for (int e = 0; e < RING; e++)
        expect_valid[e] = 1'b0;

    if (expect_valid[slot]) begin
      if (vc_valid !== 1'b1) begin
        if (!grace)
          fail("expected vc_valid");
      end else if (vc_data !== expect_data[slot]) begin
        fail($sformatf("vc_data %h, expected %h", vc_data, expect_data[slot]));
      end else begin
        beats_checked++;
      end
      expect_valid[slot] = 1'b0;
    end else if (vc_valid !== 1'b0 && !grace) begin
      fail("vc_valid without a cell");
    end

    // Check that data holds while invalid
    if (!rst_n) begin
      beat_seen = 1'b0;
    end else if (vc_valid === 1'b1) begin
      last_beat = vc_data;
      beat_seen = 1'b1;
    end else if (beat_seen && vc_data !== last_beat) begin
      fail("vc_data changed while vc_valid low");
    end

    // Check that the link answer line idles
    if (!link_answering && cycle > link_answer_last && cycle >= reset_start + 3 && cfg_sdo !== 1'b0)
      fail("cfg_sdo high outside an answer");
  endtask

  // Drive the commands of this cycle
  task automatic drive_commands();
    int slot;
    int read_bank;
    int write_bank;
    int p;
    int c;
    int s;
    int clips;
    logic [3:0][71:0] beats;
    logic [75:0] entry;
    logic [63:0] noise;
    bit active;
    bit from_model;
    slot = int'(cycle % 64'(RING));
    active = rst_n && cycle >= resume_cycle;
    noise = random64();

    // Present the phase word two cycles after its read
    if (ph_ring_valid[slot]) begin
      ph_cos = ph_ring_cos[slot];
      ph_sin = ph_ring_sin[slot];
      ph_ring_valid[slot] = 1'b0;
    end else begin
      ph_cos = noise[W-1:0];
      ph_sin = noise[16 +: W];
    end

    // Issue slot reads in groups of four
    read_bank = -1;
    if (active && cell_slot < 0 && cell_gap == 0 && cell_queue.size() > 0) begin
      {from_model, cell_buffer, cell_bin} = cell_queue.pop_front();
      cell_from_model = from_model;
      cell_slot = 0;
    end
    if (active && cell_slot >= 0) begin
      rd_valid = 1'b1;
      rd_buffer = cell_buffer;
      rd_slot = 2'(cell_slot);
      rd_bin = cell_bin;
      read_bank = 4 * int'(cell_buffer) + cell_slot;
      if (!bank_written[cell_buffer][cell_slot][cell_bin])
        fail("bench reads a word it never wrote");
      cell_words[cell_slot] = bank_model[cell_buffer][cell_slot][cell_bin];
      p = random_twiddle ? random_below(1024) : phase_index(cell_slot, int'(cell_bin));
      table_twiddle(p, c, s);
      cell_cos[cell_slot] = c;
      cell_sin[cell_slot] = s;
      ph_ring_valid[(slot + 2) % RING] = 1'b1;
      ph_ring_cos[(slot + 2) % RING] = W'(c);
      ph_ring_sin[(slot + 2) % RING] = W'(s);
      if (cell_slot == 3) begin
        beats = decode_cell(cell_words, cell_cos, cell_sin, config_round, config_mask, clips);
        if (cell_from_model) begin
          if (model_beats.size() == 0)
            fail("bench lost the model's beats");
          else
            beats = model_beats.pop_front();
        end
        sat_expected = (sat_expected + clips > SAT_COUNT_MAX) ? SAT_COUNT_MAX : sat_expected + clips;
        for (int j = 0; j < SLOTS; j++) begin
          if (expect_valid[(slot + 7 + j) % RING])
            fail("bench scheduled two beats in one cycle");
          expect_valid[(slot + 7 + j) % RING] = 1'b1;
          expect_data[(slot + 7 + j) % RING] = beats[j];
        end
        cells_done++;
        cell_slot = -1;
        if (cell_gap_percent > 0 && random_below(100) < cell_gap_percent)
          cell_gap = 1 + random_below(cell_gap_max);
      end else begin
        cell_slot++;
      end
    end else begin
      rd_valid = 1'b0;
      rd_buffer = noise[20];
      rd_slot = noise[22:21];
      rd_bin = noise[30:23];
      if (cell_gap > 0)
        cell_gap--;
    end

    // Issue a write unless it meets the read's bank
    wr_valid = 1'b0;
    wr_buffer = noise[31];
    wr_slot = noise[33:32];
    wr_bin = noise[41:34];
    wr_data = {noise[31:0], noise[63:32]};
    if (active && write_queue.size() > 0 && random_below(100) >= write_gap_percent) begin
      entry = write_queue[0];
      write_bank = 4 * int'(entry[74]) + int'(entry[73:72]);
      if (write_bank == read_bank) begin
        write_stalls++;
      end else begin
        void'(write_queue.pop_front());
        wr_valid = 1'b1;
        wr_buffer = entry[74];
        wr_slot = entry[73:72];
        wr_bin = entry[71:64];
        wr_data = entry[63:0];
        bank_model[entry[74]][entry[73:72]][entry[71:64]] = entry[63:0];
        bank_written[entry[74]][entry[73:72]][entry[71:64]] = 1'b1;
        if (entry[75])
          while (pending_cells.size() > 0)
            cell_queue.push_back(pending_cells.pop_front());
      end
    end
  endtask

  always @(negedge clk) begin
    check_outputs();
    drive_commands();
  end

  // Queue one range bin of writes, slot-major, and its cells after the last write
  task automatic queue_range_bin(input bit buffer, input int pattern, input bit shuffled);
    logic [75:0] entries [$];
    logic [75:0] swap;
    logic [63:0] data;
    int other;
    for (int k = 0; k < SLOTS; k++)
      for (int n = 0; n < BINS; n++) begin
        data = random64();
        if (pattern == 1)
          data = {data[63:32] | 32'h7fff_7fff, data[31:0] & 32'h8000_8000};
        entries.push_back({1'b0, buffer, 2'(k), 8'(n), data});
      end
    if (shuffled)
      for (int e = entries.size() - 1; e > 0; e--) begin
        other = random_below(e + 1);
        swap = entries[e];
        entries[e] = entries[other];
        entries[other] = swap;
      end
    entries[entries.size() - 1][75] = 1'b1;
    foreach (entries[e])
      write_queue.push_back(entries[e]);
    for (int n = 0; n < BINS; n++)
      pending_cells.push_back({1'b0, buffer, 8'(n)});
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (write_queue.size() > 0 || pending_cells.size() > 0 || cell_queue.size() > 0 || cell_slot >= 0) begin
      @(negedge clk);
      limit++;
      if (limit > 400_000) begin
        fail("commands never drained");
        return;
      end
    end
    repeat (16) @(negedge clk);
  endtask

  // Send one link frame and take the answer of a read
  task automatic link_frame(input bit write, input int address, input int data, output int answer);
    logic [23:0] frame;
    int start;
    answer = -1;
    frame = {1'b1, write, 6'(address), 16'(data)};
    if ($realtime != link_free_time)
      @(negedge clk);
    for (int b = 23; b >= 0; b--) begin
      if (b != 23)
        @(negedge clk);
      if (link_abort) begin
        cfg_sdi = 1'b0;
        return;
      end
      cfg_sdi = frame[b];
    end
    link_answering = !write;
    @(negedge clk);
    cfg_sdi = 1'b0;
    if (write) begin
      link_free_time = $realtime;
      answer = 0;
      return;
    end

    // Find the start bit two to six cycles after the last request bit
    start = 1;
    while (cfg_sdo !== 1'b1) begin
      if (link_abort) begin
        link_answering = 1'b0;
        return;
      end
      if (start >= 6) begin
        fail($sformatf("no link answer by cycle %0d after the request", start));
        link_answering = 1'b0;
        return;
      end
      @(negedge clk);
      start++;
    end
    if (start < 2)
      fail($sformatf("link answer after %0d cycles, before the earliest", start));
    link_latency_min = (start < link_latency_min) ? start : link_latency_min;
    link_latency_max = (start > link_latency_max) ? start : link_latency_max;
    answer = 0;
    for (int b = 15; b >= 0; b--) begin
      @(negedge clk);
      if (link_abort) begin
        link_answering = 1'b0;
        answer = -1;
        return;
      end
      answer[b] = cfg_sdo;
    end
    link_answer_last = cycle;
    link_answering = 1'b0;
  endtask

  task automatic link_write(input int address, input int data);
    int answer;
    link_frame(1'b1, address, data, answer);
    if (answer < 0)
      return;
    if (address == LINK_CONTROL) begin
      config_round = data[0];
      config_mask = 2'(data >> 1);
    end
    if (address == LINK_SAT_COUNT)
      sat_expected = 0;
  endtask

  task automatic link_expect(input int address, input int expected, input string what);
    int answer;
    link_frame(1'b0, address, 0, answer);
    if (answer != expected)
      fail($sformatf("%s: link register %0d reads %h, expected %h", what, address, answer, expected));
  endtask

  task automatic set_config(input bit round_mode, input logic [1:0] mask);
    link_write(LINK_CONTROL, {29'd0, mask, round_mode});
    link_expect(LINK_CONTROL, {29'd0, mask, round_mode}, "CONTROL after write");
  endtask

  // Hold the reset low for a number of cycles from the next falling edge
  task automatic pulse_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_start = cycle;
    link_abort = 1'b1;
    write_queue.delete();
    pending_cells.delete();
    cell_queue.delete();
    cell_slot = -1;
    cell_gap = 0;
    for (int e = 0; e < RING; e++)
      ph_ring_valid[e] = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    config_round = 1'b0;
    config_mask = '0;
    sat_expected = 0;
    link_abort = 1'b0;
    link_answering = 1'b0;
    resume_cycle = cycle + 1;
    link_free_time = -1.0;
  endtask

  // Stream range bins in the order and timing of the top
  task automatic run_stream();
    $display("streaming 5 range bins with continuous writes");
    for (int r = 0; r < 5; r++)
      queue_range_bin(1'(r), 0, 1'b0);
    wait_idle();
    if (write_stalls != 0)
      fail("continuous stream met a bank conflict");

    $display("streaming 3 range bins with write and cell gaps");
    write_gap_percent = 40;
    cell_gap_percent = 30;
    cell_gap_max = 6;
    for (int r = 0; r < 3; r++)
      queue_range_bin(1'(r), int'(r == 1), 1'b0);
    wait_idle();

    $display("streaming 2 range bins with random twiddles");
    write_gap_percent = 0;
    cell_gap_percent = 0;
    random_twiddle = 1'b1;
    for (int r = 0; r < 2; r++)
      queue_range_bin(1'(r), 0, 1'b0);
    wait_idle();
    random_twiddle = 1'b0;
    link_expect(LINK_SAT_COUNT, sat_expected, "SAT_COUNT after stream");
  endtask

  // Write in random order and read cells in random order while writing
  task automatic run_random();
    $display("random write order, both buffers");
    write_gap_percent = 20;
    cell_gap_percent = 50;
    cell_gap_max = 9;
    queue_range_bin(1'b0, 0, 1'b1);
    queue_range_bin(1'b1, 1, 1'b1);
    wait_idle();

    for (int phase = 0; phase < 4; phase++) begin
      $display("random cells, ROUND %0d MASK %0d, writes to the bank being read", phase % 2, phase);
      set_config(1'(phase % 2), 2'(phase));
      for (int k = 0; k < SLOTS; k++)
        for (int e = 0; e < 200; e++)
          write_queue.push_back({1'b0, 1'(random_below(2)), 2'(k), 8'(random_below(BINS)), random64()});
      for (int e = 0; e < 200; e++)
        cell_queue.push_back({1'b0, 1'(random_below(2)), 8'(random_below(BINS))});
      wait_idle();
    end

    $display("rewrite one word twice before the read");
    set_config(1'b0, 2'd0);
    for (int k = 0; k < SLOTS; k++) begin
      write_queue.push_back({1'b0, 1'b0, 2'(k), 8'd7, 64'hffff_ffff_ffff_ffff});
      write_queue.push_back({1'b0, 1'b0, 2'(k), 8'd7, 64'h0123_4567_89ab_cdef});
    end
    write_gap_percent = 0;
    wait_idle();
    cell_queue.push_back({1'b0, 1'b0, 8'd7});
    wait_idle();
    link_expect(LINK_SAT_COUNT, sat_expected, "SAT_COUNT after random cells");
  endtask

  // Run the model's cell cases and single-slot impulses
  task automatic run_directed();
    int expected_clips;
    logic [63:0] word;
    logic [3:0][71:0] beats;
    int rotated_i;
    int rotated_q;
    int slot;
    int n;

    // Expect each impulse's beats straight from the model's rotation
    $display("single-slot impulses from the model, d = 1 and d = -1 in every slot");
    set_config(1'b0, 2'd0);
    for (int v = 0; v < ROTATION_CASES; v++) begin
      slot = int'(rotation_cases[v][83:80]);
      n = int'(rotation_cases[v][79:72]);
      rotated_i = int'(signed'(rotation_cases[v][39:20]));
      rotated_q = int'(signed'(rotation_cases[v][19:0]));
      for (int k = 0; k < SLOTS; k++) begin
        word = '0;
        if (k == slot)
          word[32*(v % 2) +: 32] = {rotation_cases[v][55:40], rotation_cases[v][71:56]};
        write_queue.push_back({k == 3, 1'(v % 2), 2'(k), 8'(n), word});
      end
      for (int j = 0; j < SLOTS; j++) begin
        beats[j] = '0;
        beats[j][36*(v % 2) +: 36] = pack_output(walsh_sign(j, slot) * rotated_i, walsh_sign(j, slot) * rotated_q);
      end
      model_beats.push_back(beats);
      pending_cells.push_back({1'b1, 1'(v % 2), 8'(n)});
      wait_idle();
    end

    // Expect each cell's beats straight from the model's file
    $display("cell cases from the model with their ROUND and MASK");
    link_write(LINK_SAT_COUNT, 0);
    expected_clips = 0;
    for (int v = 0; v < CELL_CASES; v++) begin
      if (cell_cases[v][567:564] != 4'h1)
        continue;
      if (cell_cases[v][552] != config_round || cell_cases[v][549:548] != config_mask) begin
        wait_idle();
        set_config(cell_cases[v][552], cell_cases[v][549:548]);
      end
      n = int'(cell_cases[v][563:556]);
      for (int k = 0; k < SLOTS; k++)
        write_queue.push_back({k == 3, 1'(v % 2), 2'(k), 8'(n), cell_cases[v][543 - 64*k -: 64]});
      for (int j = 0; j < SLOTS; j++)
        beats[j] = cell_cases[v][287 - 72*j -: 72];
      model_beats.push_back(beats);
      pending_cells.push_back({1'b1, 1'(v % 2), 8'(n)});
      expected_clips += int'(cell_cases[v][547:544]);
      wait_idle();
    end
    if (expected_clips != sat_expected)
      fail($sformatf("bench counted %0d clipped beats, the model %0d", sat_expected, expected_clips));
    link_expect(LINK_SAT_COUNT, expected_clips, "SAT_COUNT after the model's cells");
    $display("model cases gave %0d clipped beats", expected_clips);
  endtask

  // Link registers, reserved addresses and the saturation counter limit
  task automatic run_link();
    int answer;
    logic [63:0] word;
    int c;
    int s;
    int clips_per_cell;

    $display("link registers and reserved addresses");
    link_expect(LINK_CONTROL, 0, "CONTROL after reset");
    link_expect(LINK_SAT_COUNT, 0, "SAT_COUNT after reset");
    for (int value = 0; value < 8; value++) begin
      link_write(LINK_CONTROL, 32'hfff8 | value);
      link_expect(LINK_CONTROL, value, "CONTROL bits");
    end
    for (int a = 2; a < 64; a += (a < 8) ? 1 : 7) begin
      link_write(a, 32'hffff);
      link_expect(a, 0, "reserved address");
    end
    link_expect(LINK_CONTROL, 7, "CONTROL after reserved writes");
    link_expect(LINK_SAT_COUNT, 0, "SAT_COUNT after reserved writes");
    link_expect(63, 0, "reserved address 63");

    $display("back-to-back frames");
    link_write(LINK_CONTROL, 2);
    link_write(LINK_CONTROL, 5);
    link_frame(1'b0, LINK_CONTROL, 32'hffff, answer);
    link_frame(1'b0, LINK_SAT_COUNT, 0, answer);
    if (answer != 0)
      fail("SAT_COUNT in back-to-back read");

    // Fill bin 32 of buffer 0 with samples that clip in two beats of every cell
    $display("saturation counter up to its limit");
    set_config(1'b0, 2'd0);
    for (int k = 0; k < SLOTS; k++) begin
      twiddle(table_words[phase_index(k, 32) & 255], phase_index(k, 32), W, c, s);
      word[31:0] = aligned_sample(c, s, 46000 * walsh_sign(0, k), W);
      word[63:32] = aligned_sample(c, s, -46000 * walsh_sign(2, k), W);
      write_queue.push_back({1'b0, 1'b0, 2'(k), 8'd32, word});
    end
    wait_idle();
    link_write(LINK_SAT_COUNT, 32'h1234);
    for (int e = 0; e < 300; e++)
      cell_queue.push_back({1'b0, 1'b0, 8'd32});
    $display("link reads while cells decode");
    for (int e = 0; e < 6; e++) begin
      link_frame(1'b0, LINK_CONTROL, 0, answer);
      if (answer != 0)
        fail("CONTROL read while decoding");
    end
    wait_idle();
    clips_per_cell = sat_expected / 300;
    if (clips_per_cell * 300 != sat_expected || clips_per_cell < 1)
      fail($sformatf("aligned cells clip %0d beats in 300 cells", sat_expected));
    link_expect(LINK_SAT_COUNT, sat_expected, "SAT_COUNT after aligned cells");
    for (int e = 0; e < SAT_COUNT_MAX / clips_per_cell + 8; e++)
      cell_queue.push_back({1'b0, 1'b0, 8'd32});
    wait_idle();
    link_expect(LINK_SAT_COUNT, SAT_COUNT_MAX, "SAT_COUNT at its limit");
    link_write(LINK_SAT_COUNT, 0);
    link_expect(LINK_SAT_COUNT, 0, "SAT_COUNT after a write");

    $display("masked channels and ROUND do not count");
    for (int mode = 0; mode < 4; mode++) begin
      set_config(mode == 3, (mode == 0) ? 2'd3 : (mode == 1) ? 2'd1 : (mode == 2) ? 2'd2 : 2'd0);
      link_write(LINK_SAT_COUNT, 0);
      for (int e = 0; e < 20; e++)
        cell_queue.push_back({1'b0, 1'b0, 8'd32});
      wait_idle();
      if ((mode == 1 || mode == 2) != (sat_expected > 0))
        fail("aligned cells clip in the wrong channels");
      link_expect(LINK_SAT_COUNT, sat_expected, $sformatf("SAT_COUNT in mode %0d", mode));
    end
    $display("link answers came %0d to %0d cycles after the request", link_latency_min, link_latency_max);
  endtask

  // Reset in mid-traffic, in mid-frame and in mid-answer
  task automatic run_reset();
    int answer;
    $display("reset while cells and writes are in flight");
    set_config(1'b1, 2'd2);
    queue_range_bin(1'b0, 1, 1'b0);
    queue_range_bin(1'b1, 0, 1'b0);
    repeat (1024 + 600 + random_below(8)) @(negedge clk);
    pulse_reset(RESET_CYCLES);
    link_expect(LINK_CONTROL, 0, "CONTROL after reset");
    link_expect(LINK_SAT_COUNT, 0, "SAT_COUNT after reset");

    // Read the buffer written before the reset, which no command has touched since
    $display("bank contents kept through reset");
    for (int n = 0; n < BINS; n++)
      cell_queue.push_back({1'b0, 1'b0, 8'(n)});
    wait_idle();

    $display("first commands in the cycle after reset");
    set_config(1'b0, 2'd1);
    pulse_reset(RESET_CYCLES);
    queue_range_bin(1'b1, 1, 1'b0);
    wait_idle();
    link_expect(LINK_SAT_COUNT, sat_expected, "SAT_COUNT after the first bin");

    $display("reset at every bit of a write frame and of a read answer");
    for (int offset = 0; offset < 48; offset++) begin
      set_config(1'b1, 2'd3);
      fork
        begin
          if (offset < 24)
            link_write(LINK_CONTROL, 32'h0004);
          else
            link_frame(1'b0, LINK_CONTROL, 0, answer);
        end
        begin
          repeat (offset % 24 + 1 + ((offset >= 24) ? 20 : 0)) @(negedge clk);
          pulse_reset(RESET_CYCLES);
        end
      join
      link_expect(LINK_CONTROL, 0, "CONTROL after reset in a frame");
    end

    $display("link access in the cycle after reset");
    pulse_reset(RESET_CYCLES);
    link_write(LINK_CONTROL, 32'h0003);
    link_expect(LINK_CONTROL, 3, "CONTROL written right after reset");
    pulse_reset(RESET_CYCLES);
    link_expect(LINK_CONTROL, 0, "CONTROL read right after reset");

    $display("decoding after the resets");
    queue_range_bin(1'b0, 0, 1'b0);
    wait_idle();
  endtask

  initial begin
    $assertoff;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < SLOTS; k++)
        for (int n = 0; n < BINS; n++)
          bank_written[b][k][n] = 1'b0;
    for (int e = 0; e < RING; e++) begin
      ph_ring_valid[e] = 1'b0;
      expect_valid[e] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", random_state))
      random_state = next_random(random_state ^ 64'h5555_aaaa_3333_cccc);
    load_cases();
    $display("test %s, clock period %0.4f ns", test_name, period_ns);

    // Reset the partition, with the RTL's own assertions held off until the reset has reached every register
    // Until then the registers hold their power-up values, which sign-off's gate simulation draws at random.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    resume_cycle = cycle + 1;
    @(negedge clk);

    case (test_name)
      "stream":   run_stream();
      "random":   run_random();
      "directed": run_directed();
      "link":     run_link();
      "reset":    run_reset();
      default:    fail({"unknown test ", test_name});
    endcase
    wait_idle();
    $display("%0d cells, %0d beats checked, %0d write stalls", cells_done, beats_checked, write_stalls);
    if (beats_checked == 0)
      fail("no beat checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
