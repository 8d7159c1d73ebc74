// Top-level testbench

module bpmd_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpmd_tb_pkg::*;

  localparam int W = TWIDDLE_BITS;
  localparam int PARTITIONS = 8;
  localparam int CHANNELS = 16;
  localparam int BEATS = 1024;
  localparam int ROTATION_CASES = 80;
  localparam int CELL_CASES = 136;
  localparam int LATENCY = 18;
  localparam int ISSUE_DELAY = 3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 400;
  localparam int SAT_COUNT_MAX = 65535;
  localparam int LONG_BINS = 142;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ERROR = 16'h0002;
  localparam logic [15:0] BEAT_COUNT = 16'h0003;
  localparam logic [15:0] TABLE_BASE = 16'h0100;
  localparam logic [15:0] LINK_BASE = 16'h0200;
  localparam int LINK_CONTROL = 0;
  localparam int LINK_SAT_COUNT = 1;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] ENABLED = 32'h2;
  localparam logic [31:0] ENABLE_REFUSED = 32'h1;
  localparam logic [31:0] TABLE_REFUSED = 32'h2;
  localparam logic [31:0] LINK_REFUSED = 32'h4;

  // Input patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SATURATE = 1;
  localparam int PATTERN_IMPULSE = 2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fft_valid = 1'b0;
  logic [511:0] fft_data = '0;
  logic         ang_valid;
  logic [575:0] ang_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  bpmd_top #(
    .TWIDDLE_BITS (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fft_valid (fft_valid),
    .fft_data  (fft_data),
    .ang_valid (ang_valid),
    .ang_data  (ang_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.9375;
  real         reg_period_ns = 4.0;
  longint      cycle = 0;
  longint      reg_cycle = 0;
  int          errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Reference data
  logic [31:0]  table_words [BINS];
  logic [87:0]  rotation_cases [ROTATION_CASES];
  logic [567:0] cell_cases [CELL_CASES];

  // Phase table as loaded into the design
  logic [31:0] table_model [BINS];
  bit          table_known [BINS];
  bit          bin_active [BINS];

  // Partition configuration as written over the link
  bit          part_round [PARTITIONS];
  logic [1:0]  part_mask [PARTITIONS];
  int          sat_expected [PARTITIONS];

  // Input stream
  bit          stream_on = 1'b0;
  int          stream_pattern = PATTERN_RANDOM;
  int          stream_gap_percent = 0;
  int          stream_gap_max = 0;
  int          stream_bins_left = 0;
  int          stream_r = 0;
  int          stream_beat = 0;
  int          stream_gap = 0;
  bit          capture = 1'b0;
  bit          stream_armed = 1'b0;
  longint      beats_presented = 0;
  longint      beats_captured = 0;
  int          bins_completed = 0;
  logic [511:0] bin_store [2][BEATS];

  // Expected output beats
  typedef struct packed {
    logic [63:0]  due;
    logic [63:0]  issue;
    logic [31:0]  range_bin;
    logic [7:0]   doppler;
    logic [1:0]   transmit;
    logic [575:0] data;
  } beat_t;
  beat_t       expected_beats [$];
  longint      beats_checked = 0;
  longint      beats_cut = 0;
  logic [575:0] ang_last = '0;
  bit          ang_seen = 1'b0;
  longint      angle_count = 0;
  longint      last_due = -1;
  longint      measure_first = -1;
  longint      measure_last = -1;
  longint      measure_cells = 0;
  longint      latency_max = 0;

  // Reset state
  longint      core_reset_start = 0;
  bit          checks_on = 1'b0;
  bit          reg_checks_on = 1'b0;
  int          core_low_edges = 0;
  int          reg_low_edges = 0;

  // Register port state
  bit          reg_busy = 1'b0;
  realtime     reg_free_time = -1.0;
  bit          reg_ack_last = 1'b0;
  bit          reg_drop_on_reset = 1'b0;
  longint      reg_present_cycle = 0;
  longint      reg_ack_cycle = 0;
  int          reg_acks = 0;
  longint      transfer_cycles = 0;
  int          transfer_reg_cycles = 0;
  int          reg_presentations = 0;
  int          acks_since_reset = 0;
  longint      core_reset_end = 0;
  longint      watch_beat_cycle = -1;
  int          watch_doppler = -1;
  int          watch_transmit = -1;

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

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.137 * (phase_seed % 29));
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    reg_low_edges <= reg_rst_n ? 0 : reg_low_edges + 1;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog expired");
    $finish;
  end

  function automatic void table_twiddle(input int p, output int cos_value, output int sin_value);
    twiddle(table_model[p & 255], p, W, cos_value, sin_value);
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
    int p;
    $readmemh($sformatf("tests/cases/twiddle_w%0d.hex", W), table_words);
    $readmemh($sformatf("tests/cases/rotation_w%0d.hex", W), rotation_cases);
    $readmemh($sformatf("tests/cases/cells_w%0d.hex", W), cell_cases);
    if (table_words[0] !== 32'((1 << (W - 1)) - 1))
      fail("phase table file not read");
    for (int v = 0; v < ROTATION_CASES; v++) begin
      if (rotation_cases[v][87:84] !== 4'h1)
        fail($sformatf("rotation case %0d missing", v));
      p = phase_index(int'(rotation_cases[v][83:80]), int'(rotation_cases[v][79:72]));
      twiddle(table_words[p & 255], p, W, c, s);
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
        p = phase_index(k, int'(cell_cases[v][563:556]));
        twiddle(table_words[p & 255], p, W, c, s);
        cos_values[k] = c;
        sin_values[k] = s;
      end
      beats = decode_pair(words, cos_values, sin_values, W, cell_cases[v][552], cell_cases[v][549:548], clips);
      for (int j = 0; j < SLOTS; j++)
        if (beats[j] !== cell_cases[v][287 - 72*j -: 72])
          fail($sformatf("bench cell decode disagrees with the model in case %0d beat %0d", v, j));
      if (clips != int'(cell_cases[v][547:544]))
        fail($sformatf("bench clip count disagrees with the model in case %0d", v));
    end
    $display("checked bench arithmetic against %0d rotation and %0d cell cases of the model", ROTATION_CASES,
             CELL_CASES);
  endtask

  // Make one input sample
  function automatic logic [31:0] make_sample(input int pattern, input int r, input int slot, input int n,
                                              input int channel, input logic [31:0] noise);
    int c;
    int s;
    int v;
    int transmit;
    case (pattern)
      PATTERN_SATURATE: begin
        if (n % 8 == 3)
          return (channel % 2 == 1) ? 32'h8000_8000 : 32'h7fff_7fff;
        table_twiddle(phase_index(slot, n), c, s);
        transmit = (channel + r + n) % 4;
        return aligned_sample(c, s, ((channel % 2 == 1) ? -46000 : 46000) * walsh_sign(transmit, slot), W);
      end
      PATTERN_IMPULSE: begin
        v = 16 * r + channel;
        if (v < ROTATION_CASES && int'(rotation_cases[v][83:80]) == slot && int'(rotation_cases[v][79:72]) == n)
          return {rotation_cases[v][55:40], rotation_cases[v][71:56]};
        return '0;
      end
      default:
        return bin_active[n] ? noise : 32'd0;
    endcase
  endfunction

  function automatic logic [511:0] make_beat(input int pattern, input int r, input int beat);
    logic [511:0] data;
    logic [63:0] noise;
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      noise = random64();
      data[32*channel +: 32] = make_sample(pattern, r, beat / BINS, beat % BINS, channel, noise[31:0]);
      data[32*channel + 32 +: 32] = make_sample(pattern, r, beat / BINS, beat % BINS, channel + 1, noise[63:32]);
    end
    return data;
  endfunction

  // Queue the expected beats of a range bin whose last beat is presented in cycle u
  task automatic complete_bin(input int r, input longint u, input int pattern);
    logic [3:0][63:0] words;
    logic [3:0][31:0] cos_values;
    logic [3:0][31:0] sin_values;
    logic [3:0][71:0] pair_beats;
    logic [3:0][575:0] cell_beats;
    beat_t entry;
    int c;
    int s;
    int p;
    int clips;
    int rotated_i;
    int rotated_q;
    int v;
    int offset;
    logic [35:0] model_value;
    for (int n = 0; n < BINS; n++) begin
      for (int k = 0; k < SLOTS; k++) begin
        p = phase_index(k, n);
        table_twiddle(p, c, s);
        cos_values[k] = c;
        sin_values[k] = s;
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        for (int k = 0; k < SLOTS; k++) begin
          words[k] = bin_store[r % 2][BINS * k + n][64*part +: 64];
          if (words[k] != 0 && !table_known[phase_index(k, n) & 255])
            fail($sformatf("bench sends bin %0d slot %0d without its table entry", n, k));
        end
        pair_beats = decode_pair(words, cos_values, sin_values, W, part_round[part], part_mask[part], clips);
        sat_expected[part] = (sat_expected[part] + clips > SAT_COUNT_MAX) ? SAT_COUNT_MAX :
                             sat_expected[part] + clips;
        for (int j = 0; j < SLOTS; j++)
          cell_beats[j][72*part +: 72] = pair_beats[j];
      end

      // Take impulse outputs straight from the model's rotation
      if (pattern == PATTERN_IMPULSE)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          v = 16 * r + channel;
          if (v >= ROTATION_CASES || int'(rotation_cases[v][79:72]) != n)
            continue;
          rotated_i = int'(signed'(rotation_cases[v][39:20]));
          rotated_q = int'(signed'(rotation_cases[v][19:0]));
          for (int j = 0; j < SLOTS; j++) begin
            model_value = pack_output(walsh_sign(j, int'(rotation_cases[v][83:80])) * rotated_i,
                                      walsh_sign(j, int'(rotation_cases[v][83:80])) * rotated_q);
            if (part_round[channel / 2] || part_mask[channel / 2] != 0)
              fail("impulse cases need ROUND 0 and no mask");
            if (cell_beats[j][36*channel +: 36] !== model_value)
              fail($sformatf("bench disagrees with the model's impulse case %0d", v));
            cell_beats[j][36*channel +: 36] = model_value;
          end
        end

      for (int j = 0; j < SLOTS; j++) begin
        offset = LATENCY + 4 * n + j;
        entry.due = 64'(u) + 64'(offset);
        offset = ISSUE_DELAY + 4 * n;
        entry.issue = 64'(u) + 64'(offset);
        entry.range_bin = 32'(r);
        entry.doppler = 8'(n);
        entry.transmit = 2'(j);
        entry.data = cell_beats[j];
        expected_beats.push_back(entry);
      end
    end
    offset = LATENCY + 4 * (BINS - 1) + 3;
    last_due = u + 64'(offset);
    bins_completed++;
  endtask

  // Check the output of this cycle
  task automatic check_output();
    beat_t entry;
    bit grace;
    longint latency;
    grace = cycle >= core_reset_start && cycle < core_reset_start + 5;
    if (cycle == core_reset_start + 5) begin
      beats_cut += longint'(expected_beats.size());
      expected_beats.delete();
    end
    if (!checks_on)
      return;

    if (ang_valid === 1'b1) begin
      if (expected_beats.size() == 0) begin
        fail("ang_valid without a cell");
      end else if (expected_beats[0].due != 64'(cycle)) begin
        fail($sformatf("beat %0d of cell %0d of range bin %0d in cycle %0d, expected in cycle %0d",
                       expected_beats[0].transmit, expected_beats[0].doppler, expected_beats[0].range_bin, cycle,
                       expected_beats[0].due));
        void'(expected_beats.pop_front());
      end else begin
        entry = expected_beats.pop_front();
        if (ang_data !== entry.data)
          report_mismatch(entry);
        if (64'(angle_count % 4) != 64'(entry.transmit) || 64'((angle_count / 4) % BINS) != 64'(entry.doppler))
          fail($sformatf("angle engine count %0d does not match transmit %0d of cell %0d", angle_count,
                         entry.transmit, entry.doppler));
        angle_count++;
        beats_checked++;
        if (int'(entry.doppler) == watch_doppler && int'(entry.transmit) == watch_transmit)
          watch_beat_cycle = cycle;
        if (entry.transmit == 3) begin
          latency = cycle - longint'(entry.issue);
          latency_max = (latency > latency_max) ? latency : latency_max;
          measure_cells++;
        end
        if (measure_first < 0)
          measure_first = cycle;
        measure_last = cycle;
      end
    end else if (expected_beats.size() > 0 && expected_beats[0].due == 64'(cycle)) begin
      if (grace) begin
        void'(expected_beats.pop_front());
        beats_cut++;
      end else begin
        fail($sformatf("beat %0d of cell %0d of range bin %0d missing", expected_beats[0].transmit,
                       expected_beats[0].doppler, expected_beats[0].range_bin));
        void'(expected_beats.pop_front());
      end
    end

    // Check that data holds while invalid
    if (!rst_n) begin
      ang_seen = 1'b0;
    end else if (ang_valid === 1'b1) begin
      ang_last = ang_data;
      ang_seen = 1'b1;
    end else if (ang_seen && ang_data !== ang_last) begin
      fail("ang_data changed while ang_valid low");
    end
  endtask

  function automatic void report_mismatch(input beat_t entry);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (ang_data[36*channel +: 36] !== entry.data[36*channel +: 36]) begin
        fail($sformatf("range bin %0d cell %0d transmit %0d channel %0d: I %0d Q %0d, expected I %0d Q %0d",
                       entry.range_bin, entry.doppler, entry.transmit, channel,
                       int'(signed'(ang_data[36*channel +: 18])), int'(signed'(ang_data[36*channel + 18 +: 18])),
                       int'(signed'(entry.data[36*channel +: 18])), int'(signed'(entry.data[36*channel + 18 +: 18]))));
        return;
      end
  endfunction

  // Present the FFT beat of this cycle
  task automatic drive_input();
    logic [511:0] data;
    if (stream_on && stream_gap == 0) begin
      data = make_beat(stream_pattern, stream_r, stream_beat);
      fft_valid = 1'b1;
      fft_data = data;
      beats_presented++;
      if (capture) begin
        bin_store[stream_r % 2][stream_beat] = data;
        beats_captured++;
        if (stream_beat == BEATS - 1)
          complete_bin(stream_r, cycle, stream_pattern);
      end
      stream_beat++;
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_r++;
        stream_bins_left--;
        if (stream_bins_left == 0)
          stream_on = 1'b0;
      end
      if (stream_gap_percent > 0 && random_below(100) < stream_gap_percent)
        stream_gap = 1 + random_below(stream_gap_max);
    end else begin
      fft_valid = 1'b0;
      fft_data = {8{random64()}};
      if (stream_gap > 0)
        stream_gap--;
    end
  endtask

  always @(negedge clk) begin
    check_output();
    drive_input();
  end

  // Check the register port in every reg_clk cycle
  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack without a request");
      if (reg_ack === 1'b1 && reg_ack_last)
        fail("reg_ack longer than one cycle");
      if ((reg_ack !== 1'b1 || reg_we === 1'b1) && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
      if (reg_ack === 1'b1 && reg_low_edges >= 3)
        fail("reg_ack while reg_rst_n is low");
      if (reg_ack === 1'b1 && core_low_edges >= 4)
        fail("reg_ack while rst_n is low");
    end
    reg_ack_last = reg_ack === 1'b1;
  end

  // Run one register transfer from the next reg_clk falling edge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    int waited;
    logic [63:0] noise;
    reg_busy = 1'b1;
    acked = 1'b0;
    rdata = '0;
    if ($realtime != reg_free_time)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_present_cycle = cycle;
    reg_presentations++;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        if (stream_armed)
          begin_capture();
        break;
      end
      if (reg_drop_on_reset && reg_low_edges >= 3)
        break;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", address));
        break;
      end
    end
    if (acked) begin
      reg_ack_cycle = cycle;
      reg_acks++;
      acks_since_reset++;
      transfer_cycles = cycle - reg_present_cycle;
      transfer_reg_cycles = waited;
      @(negedge reg_clk);
    end
    noise = random64();
    reg_req = 1'b0;
    reg_we = noise[0];
    reg_addr = noise[16:1];
    reg_wdata = noise[63:32];
    reg_free_time = $realtime;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, address, data, rdata, acked);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit acked;
    reg_access(1'b0, address, 32'd0, rdata, acked);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  function automatic logic [15:0] link_address(input int part, input int register);
    return LINK_BASE | 16'(part << 6) | 16'(register);
  endfunction

  // Write a partition register over the link, accepted unless busy
  task automatic link_write(input int part, input int register, input int data);
    reg_write(link_address(part, register), 32'(data) | 32'hdead_0000);
    if (register == LINK_CONTROL) begin
      part_round[part] = data[0];
      part_mask[part] = 2'(data >> 1);
    end
    if (register == LINK_SAT_COUNT)
      sat_expected[part] = 0;
  endtask

  task automatic link_expect(input int part, input int register, input int expected, input string what);
    reg_expect(link_address(part, register), 32'(expected), $sformatf("%s, partition %0d", what, part));
  endtask

  task automatic check_partitions(input string what);
    for (int part = 0; part < PARTITIONS; part++) begin
      link_expect(part, LINK_CONTROL, {29'd0, part_mask[part], part_round[part]}, {what, ", CONTROL"});
      link_expect(part, LINK_SAT_COUNT, sat_expected[part], {what, ", SAT_COUNT"});
    end
  endtask

  // Read back every table entry and compare it with what was written
  task automatic expect_table(input string what);
    for (int i = 0; i < BINS; i++)
      if (table_known[i])
        reg_expect(TABLE_BASE + 16'(i), table_model[i], $sformatf("%s, entry %0d", what, i));
  endtask

  // Set every sticky error bit with refused accesses while busy
  task automatic refuse_each_access(input int part);
    logic [31:0] rdata;
    reg_write(CONTROL, 32'h1);
    reg_read(TABLE_BASE + 16'd3, rdata);
    if (rdata !== 0)
      fail($sformatf("refused table read gave %h", rdata));
    reg_write(TABLE_BASE + 16'd3, ~table_model[3]);
    reg_write(link_address(part, LINK_CONTROL), 32'h7);
    link_expect(part, LINK_CONTROL, {29'd0, part_mask[part], part_round[part]},
                "partition CONTROL after a refused write");
    reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED | LINK_REFUSED, "ERROR after refused accesses");
  endtask

  // Load table entries through the register port
  task automatic load_table(input bit every_entry);
    int count;
    count = 0;
    for (int i = 0; i < BINS; i++)
      if (every_entry || table_needed(i)) begin
        reg_write(TABLE_BASE + 16'(i), table_words[i]);
        table_model[i] = table_words[i];
        table_known[i] = 1'b1;
        count++;
      end
    $display("loaded %0d phase table entries", count);
  endtask

  function automatic bit table_needed(input int i);
    for (int n = 0; n < BINS; n++)
      if (bin_active[n])
        for (int k = 0; k < SLOTS; k++)
          if ((phase_index(k, n) & 255) == i)
            return 1'b1;
    return 1'b0;
  endfunction

  // Choose the bins that carry data when only part of the table is loaded
  task automatic choose_active_bins(input int count);
    for (int n = 0; n < BINS; n++)
      bin_active[n] = (count >= BINS);
    bin_active[0] = 1'b1;
    bin_active[1] = 1'b1;
    bin_active[255] = 1'b1;
    for (int e = 0; e < count; e++)
      bin_active[random_below(BINS)] = 1'b1;
  endtask

  // Reset the clk domain for a number of cycles from the next falling edge
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    acks_since_reset = 0;
    core_reset_start = cycle;
    capture = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_end = cycle;
    acks_since_reset = 0;
    angle_count = 0;
    for (int part = 0; part < PARTITIONS; part++) begin
      part_round[part] = 1'b0;
      part_mask[part] = '0;
      sat_expected[part] = 0;
    end
  endtask

  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    acks_since_reset = 0;

    // Let the next request start in this cycle, the first after the reset
    if (!reg_busy)
      reg_free_time = $realtime;
  endtask

  // Start both resets together at their minimum lengths, in either order
  task automatic both_resets(input int core_delay, input int reg_delay);
    fork
      begin
        #(core_delay * period_ns);
        core_reset(CORE_RESET_CYCLES);
      end
      begin
        #(reg_delay * period_ns);
        reg_reset(REG_RESET_CYCLES);
      end
    join
  endtask

  function automatic void begin_capture();
    capture = 1'b1;
    stream_r = 0;
    stream_beat = 0;
    beats_presented = 0;
    beats_captured = 0;
    if (stream_armed)
      stream_on = 1'b1;
    stream_armed = 1'b0;
  endfunction

  // Enable decoding and start the FFT after the acknowledge
  task automatic enable_decoder();
    reg_write(CONTROL, 32'h1);
    begin_capture();
  endtask

  // Enable with the first FFT beat in the clk cycle after reg_ack is seen
  task automatic enable_with_stream(input int range_bins, input int pattern, input int gap_percent,
                                    input int gap_max);
    start_stream(range_bins, pattern, gap_percent, gap_max);
    stream_on = 1'b0;
    stream_armed = 1'b1;
    reg_write(CONTROL, 32'h1);
    if (stream_armed)
      fail("enable not acknowledged");
    stream_armed = 1'b0;
  endtask

  task automatic start_stream(input int range_bins, input int pattern, input int gap_percent, input int gap_max);
    stream_pattern = pattern;
    stream_gap_percent = gap_percent;
    stream_gap_max = gap_max;
    stream_bins_left = range_bins;
    stream_gap = 0;
    stream_on = 1'b1;
  endtask

  task automatic wait_stream();
    while (stream_on)
      @(negedge clk);
  endtask

  task automatic wait_output();
    while (expected_beats.size() > 0)
      @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  task automatic disable_decoder();
    reg_write(CONTROL, 32'h0);
    capture = 1'b0;
  endtask

  task automatic expect_defaults(input string what);
    reg_expect(CONTROL, 0, {what, ", CONTROL"});
    reg_expect(STATUS, 0, {what, ", STATUS"});
    reg_expect(ERROR, 0, {what, ", ERROR"});
    reg_expect(BEAT_COUNT, 0, {what, ", BEAT_COUNT"});
  endtask

  // Decode one range bin of the active bins and check the table survived
  task automatic decode_one_bin(input string what);
    $display("%s: decoding one range bin", what);
    enable_decoder();
    start_stream(1, PATTERN_RANDOM, 0, 0);
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, BEATS, {what, ", BEAT_COUNT"});
    disable_decoder();
    reg_expect(STATUS, 0, {what, ", STATUS after the bin"});
  endtask

  // Sustained stream for throughput, latency and power
  task automatic run_workload();
    real mcells;
    load_table(1'b1);
    $display("enabling and streaming 10 range bins without gaps");
    enable_decoder();
    reg_expect(STATUS, BUSY | ENABLED, "STATUS after enable");
    start_stream(10, PATTERN_RANDOM, 0, 0);
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, 10 * BEATS, "BEAT_COUNT after the stream");
    reg_expect(STATUS, BUSY | ENABLED, "STATUS while enabled");
    disable_decoder();
    reg_expect(STATUS, 0, "STATUS after disable");
    check_partitions("after the workload");
    if (measure_cells != 10 * BINS)
      fail($sformatf("%0d cells came out, expected %0d", measure_cells, 10 * BINS));
    mcells = real'(measure_cells) * 1000.0 / (real'(measure_last - measure_first + 1) * period_ns);
    $display("%0d cells in %0d cycles of %0.4f ns", measure_cells, measure_last - measure_first + 1, period_ns);
    $display("FIGURE mcells_per_s %0.3f", mcells);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Input gaps, and beats before the enable dropped
  task automatic run_gaps();
    choose_active_bins(24);
    load_table(1'b0);
    $display("streaming a range bin before the enable, to be dropped");
    start_stream(1, PATTERN_RANDOM, 10, 3);
    wait_stream();
    reg_expect(BEAT_COUNT, 0, "BEAT_COUNT before the enable");
    reg_expect(STATUS, 0, "STATUS before the enable");

    $display("streaming 3 range bins with short gaps, from the cycle after the enable's reg_ack");
    enable_with_stream(3, PATTERN_RANDOM, 30, 5);
    wait_stream();
    $display("streaming 2 range bins with long gaps");
    start_stream(2, PATTERN_RANDOM, 1, 300);
    wait_stream();
    wait_output();
    $display("idle between range bins, then one more");
    repeat (1500) @(negedge clk);
    start_stream(1, PATTERN_RANDOM, 0, 0);
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, 6 * BEATS, "BEAT_COUNT after gaps");
    disable_decoder();
    reg_expect(STATUS, 0, "STATUS after disable");
  endtask

  // Full scale and clipping with both ROUND settings and every mask
  task automatic run_saturate();
    logic [15:0] reserved [6];
    load_table(1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      $display("pass %0d: ROUND and MASK set per partition over the link", pass);
      for (int part = 0; part < PARTITIONS; part++) begin
        link_write(part, LINK_CONTROL, ((part % 2) ^ pass) | (((part / 2 + pass) % 4) << 1));
        link_write(part, LINK_SAT_COUNT, 0);
      end
      check_partitions("configured");
      enable_decoder();
      start_stream(2, PATTERN_SATURATE, 0, 0);
      wait_stream();
      wait_output();
      disable_decoder();
      check_partitions("after clipping");
    end
    for (int part = 0; part < PARTITIONS; part++)
      if (!part_round[part] && part_mask[part] != 3 && sat_expected[part] == 0)
        fail($sformatf("saturating input never clipped in partition %0d", part));

    $display("reserved link addresses");
    for (int part = 0; part < PARTITIONS; part += 7)
      for (int register = 2; register < 64; register += 15) begin
        link_expect(part, register, 0, "reserved link address");
        reg_write(link_address(part, register), 32'hffff_ffff);
      end
    check_partitions("after reserved link writes");

    $display("reserved and read-only registers");
    reserved = '{16'h0004, 16'h00ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};
    foreach (reserved[e]) begin
      reg_expect(reserved[e], 0, "reserved address");
      reg_write(reserved[e], 32'hffff_ffff);
    end
    reg_write(STATUS, 32'hffff_ffff);
    reg_write(BEAT_COUNT, 32'hffff_ffff);
    reg_write(CONTROL, 32'hffff_fffe);
    reg_expect(CONTROL, 0, "CONTROL after reserved writes");
    reg_expect(STATUS, 0, "STATUS after a write");
    reg_expect(ERROR, 0, "ERROR after reserved writes");
    reg_expect(BEAT_COUNT, 2 * BEATS, "BEAT_COUNT after a write");

    $display("%0d saturating range bins: SAT_COUNT stops at 65535, BEAT_COUNT carries into bit 16", LONG_BINS);
    for (int part = 0; part < PARTITIONS; part++) begin
      link_write(part, LINK_CONTROL, 0);
      link_write(part, LINK_SAT_COUNT, 0);
    end
    enable_decoder();
    start_stream(LONG_BINS, PATTERN_SATURATE, 0, 0);
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, LONG_BINS * BEATS, "BEAT_COUNT after the long stream");
    disable_decoder();
    check_partitions("after the long stream");
    for (int part = 0; part < PARTITIONS; part++)
      if (sat_expected[part] != SAT_COUNT_MAX)
        fail($sformatf("long stream clipped only %0d beats in partition %0d", sat_expected[part], part));
  endtask

  // Table load, readback and impulses checked against the model
  task automatic run_table();
    logic [31:0] patterns [3];
    load_table(1'b1);
    $display("reading back the phase table");
    for (int i = 0; i < BINS; i++)
      reg_expect(TABLE_BASE + 16'(i), table_words[i], "table readback");
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'h5a5a_a5a5};
    foreach (patterns[e]) begin
      reg_write(TABLE_BASE + 16'd200, patterns[e]);
      reg_expect(TABLE_BASE + 16'd200, patterns[e], "table pattern");
    end
    reg_write(TABLE_BASE + 16'd200, table_words[200]);

    $display("single-slot impulses at d = 1 and d = -1 in every slot, and p = 1, 255 and 1023");
    enable_decoder();
    start_stream(5, PATTERN_IMPULSE, 0, 0);
    wait_stream();
    wait_output();
    disable_decoder();
    reg_expect(TABLE_BASE + 16'd1, table_words[1], "table entry 1 after decoding");
    reg_expect(TABLE_BASE + 16'd255, table_words[255], "table entry 255 after decoding");
  endtask

  // Refused accesses while busy, and a disable in the middle of a read
  task automatic run_busy();
    longint low_count;
    longint high_count;
    logic [31:0] rdata;
    int polls;
    choose_active_bins(32);
    load_table(1'b0);
    link_write(3, LINK_CONTROL, 3);
    link_write(6, LINK_CONTROL, 4);
    enable_decoder();
    start_stream(6, PATTERN_RANDOM, 0, 0);
    while (bins_completed < 1)
      @(negedge clk);

    $display("refused accesses while capturing");
    reg_expect(STATUS, BUSY | ENABLED, "STATUS while capturing");
    reg_write(CONTROL, 32'h1);
    reg_expect(ERROR, ENABLE_REFUSED, "ERROR after an enable while busy");
    reg_expect(CONTROL, 32'h1, "CONTROL after a refused enable");
    reg_expect(TABLE_BASE + 16'd1, 0, "table read while busy");
    reg_write(TABLE_BASE + 16'd1, 32'hdead_beef);
    reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED, "ERROR after table accesses while busy");
    reg_write(link_address(3, LINK_CONTROL), 32'h0);
    reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED | LINK_REFUSED, "ERROR after a link write while busy");
    link_expect(3, LINK_CONTROL, 3, "link read while busy");
    link_expect(6, LINK_SAT_COUNT, 0, "link read while busy");
    reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED | LINK_REFUSED, "ERROR after link reads");
    reg_write(ERROR, TABLE_REFUSED);
    reg_expect(ERROR, ENABLE_REFUSED | LINK_REFUSED, "ERROR after clearing one bit while busy");
    reg_write(ERROR, 32'h0);
    reg_expect(ERROR, ENABLE_REFUSED | LINK_REFUSED, "ERROR after writing zero");
    reg_write(ERROR, 32'hffff_ffff);
    reg_expect(ERROR, 0, "ERROR after clearing all bits");

    // Disable while the previous bin is read and the next is partly written
    $display("disable in the middle of a read");
    while (!(stream_r >= 2 && stream_beat >= 200 && stream_beat < 300))
      @(negedge clk);
    capture = 1'b0;
    low_count = beats_presented;
    reg_write(CONTROL, 32'h0);
    high_count = beats_presented;
    $display("disabled with %0d beats of output still due", expected_beats.size());
    reg_read(STATUS, rdata);
    if (reg_ack_cycle < last_due && rdata !== BUSY)
      fail($sformatf("STATUS %h while draining", rdata));
    reg_write(CONTROL, 32'h1);
    reg_expect(CONTROL, 0, "CONTROL after an enable while draining");
    reg_expect(TABLE_BASE + 16'd1, 0, "table read while draining");
    if (expected_beats.size() == 0)
      fail("drain ended before the refused accesses");
    reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED, "ERROR after accesses while draining");

    // Poll BUSY until the last beat has left
    polls = 0;
    forever begin
      reg_read(STATUS, rdata);
      polls++;
      if (reg_ack_cycle < last_due && rdata !== BUSY)
        fail($sformatf("STATUS %h before the last beat", rdata));
      if (reg_present_cycle > last_due + 12 && rdata !== 0)
        fail($sformatf("STATUS %h after the last beat", rdata));
      if (rdata === 0 || polls > 400)
        break;
    end
    $display("BUSY cleared %0d cycles after the last beat was due", reg_ack_cycle - last_due);
    if (polls > 400)
      fail("BUSY never cleared");
    wait_stream();
    reg_read(BEAT_COUNT, rdata);
    if (longint'(rdata) < low_count || longint'(rdata) > high_count)
      fail($sformatf("BEAT_COUNT %0d outside %0d to %0d", rdata, low_count, high_count));

    $display("idle again: errors clear one bit at a time, refused writes left no trace");
    reg_write(ERROR, ENABLE_REFUSED);
    reg_expect(ERROR, TABLE_REFUSED, "ERROR after clearing ENABLE_REFUSED");
    reg_write(ERROR, TABLE_REFUSED);
    reg_expect(ERROR, 0, "ERROR after clearing TABLE_REFUSED");
    reg_expect(TABLE_BASE + 16'd1, table_words[1], "table entry after a refused write");
    link_expect(3, LINK_CONTROL, 3, "partition CONTROL after a refused link write");
    link_write(3, LINK_CONTROL, 0);
    link_expect(3, LINK_CONTROL, 0, "partition CONTROL written while idle");
    reg_expect(ERROR, 0, "ERROR after accesses while idle");
    enable_decoder();
    reg_expect(BEAT_COUNT, 0, "BEAT_COUNT after the enable");
    reg_expect(ERROR, 0, "ERROR after an accepted enable");
    start_stream(1, PATTERN_RANDOM, 0, 0);
    wait_stream();
    wait_output();
    disable_decoder();
    reg_expect(STATUS, 0, "STATUS at the end");
  endtask

  // Core reset alone: defaults restored, table kept, angle engine realigned
  task automatic run_reset_core();
    int first_bin;
    int stop_beat;
    choose_active_bins(24);
    load_table(1'b1);
    link_write(2, LINK_CONTROL, 5);
    link_write(5, LINK_CONTROL, 2);
    enable_decoder();
    start_stream(4, PATTERN_RANDOM, 0, 0);
    refuse_each_access(2);
    while (bins_completed < 2)
      @(negedge clk);
    reg_write(CONTROL, 32'h1);
    repeat (random_below(600)) @(negedge clk);

    $display("rst_n alone in mid-traffic, with the FFT still running");
    core_reset(CORE_RESET_CYCLES);
    reg_expect(CONTROL, 0, "CONTROL in the first access after rst_n");
    expect_defaults("after rst_n");
    check_partitions("after rst_n");
    $display("reading back the whole phase table before any write");
    expect_table("table kept through rst_n");
    wait_stream();
    decode_one_bin("table kept through rst_n");

    $display("rst_n right after beats 0 and 1 of a cell");
    enable_decoder();
    start_stream(2, PATTERN_RANDOM, 0, 0);
    watch_beat_cycle = -1;
    watch_doppler = 37 + random_below(100);
    watch_transmit = 1;
    while (watch_beat_cycle < 0)
      @(negedge clk);
    watch_doppler = -1;
    core_reset(CORE_RESET_CYCLES);
    wait_stream();
    expect_defaults("after rst_n in mid-cell");
    decode_one_bin("angle engine count cleared after rst_n");

    $display("rst_n with the FFT stopped in mid-bin, then an enable as the first access");
    enable_decoder();
    start_stream(2, PATTERN_RANDOM, 0, 0);
    first_bin = bins_completed;
    stop_beat = random_below(BEATS);
    while (!(bins_completed == first_bin + 1 && stream_beat == stop_beat))
      @(negedge clk);
    stream_on = 1'b0;
    core_reset(CORE_RESET_CYCLES);
    enable_with_stream(2, PATTERN_RANDOM, 0, 0);
    reg_expect(STATUS, BUSY | ENABLED, "STATUS after the first enable after rst_n");
    reg_expect(ERROR, 0, "ERROR after the first enable after rst_n");
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, 2 * BEATS, "BEAT_COUNT of the first stream after rst_n");
    disable_decoder();
    reg_expect(STATUS, 0, "STATUS after the first stream after rst_n");
    check_partitions("after the first stream after rst_n");
    expect_table("table after the first stream after rst_n");
  endtask

  // Register reset alone while decoding goes on
  task automatic run_reset_reg();
    logic [31:0] rdata;
    bit acked;
    choose_active_bins(24);
    load_table(1'b0);
    link_write(4, LINK_CONTROL, 1);
    enable_decoder();
    start_stream(4, PATTERN_RANDOM, 0, 0);
    refuse_each_access(4);
    for (int e = 0; e < 6; e++) begin
      repeat (300 + random_below(500)) @(negedge clk);
      $display("reg_rst_n alone while decoding, trial %0d", e);
      if (e % 2 == 1) begin
        reg_drop_on_reset = 1'b1;
        fork
          reg_access(1'b0, link_address(4, LINK_CONTROL), 32'd0, rdata, acked);
          begin
            repeat (1 + random_below(10)) @(negedge reg_clk);
            reg_reset(REG_RESET_CYCLES);
          end
        join
        reg_drop_on_reset = 1'b0;
        if (acked && rdata !== 32'h1)
          fail("link read before reg_rst_n");
      end else begin
        reg_reset(REG_RESET_CYCLES);
      end
      reg_expect(STATUS, BUSY | ENABLED, "STATUS in the first access after reg_rst_n");
      reg_expect(CONTROL, 32'h1, "CONTROL after reg_rst_n");
      reg_expect(ERROR, ENABLE_REFUSED | TABLE_REFUSED | LINK_REFUSED, "ERROR kept through reg_rst_n");
      link_expect(4, LINK_CONTROL, 1, "partition CONTROL after reg_rst_n");
    end
    wait_stream();
    wait_output();
    reg_expect(BEAT_COUNT, 4 * BEATS, "BEAT_COUNT after reg_rst_n");
    disable_decoder();
    reg_write(ERROR, 32'h7);
    reg_expect(ERROR, 0, "ERROR cleared after reg_rst_n");
    expect_table("table kept through reg_rst_n");
  endtask

  function automatic int pick_entry(input int avoid);
    int entry;
    entry = 8 + random_below(240);
    while (entry == avoid || table_model[entry] === table_model[avoid])
      entry = 8 + random_below(240);
    return entry;
  endfunction

  task automatic set_parity(input int parity);
    logic [31:0] rdata;
    if (acks_since_reset % 2 != parity)
      reg_read(TABLE_BASE + 16'd8, rdata);
  endtask

  // rst_n alone in one cycle of a table transfer
  task automatic core_reset_trial(input int parity, input int offset, input bit write);
    int entry;
    int start;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    set_parity(parity);
    entry = pick_entry(8);
    value = 32'(random64());
    start = reg_presentations;
    fork
      reg_access(write, TABLE_BASE + 16'(entry), value, rdata, acked);
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge clk);
        core_reset(CORE_RESET_CYCLES);
        if (!reg_busy)
          reg_expect(CONTROL, 0, "CONTROL in the first access after rst_n");
      end
    join
    if (!acked)
      fail("transfer lost at rst_n");
    if (write) begin
      table_model[entry] = value;
      reg_expect(TABLE_BASE + 16'(entry), value, "table word written across rst_n");
    end else if (rdata !== table_model[entry]) begin
      fail($sformatf("table read across rst_n gave %h, expected %h (parity %0d, rst_n %0d cycles after the request)",
                     rdata, table_model[entry], parity, offset + 1));
    end
  endtask

  // reg_rst_n alone, or with rst_n, in one cycle of a transfer
  task automatic reg_reset_trial(input int parity, input int offset, input bit drop, input bit together,
                                 input bit link);
    int entry;
    int other;
    int start;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit acked;
    string how;
    set_parity(parity);
    entry = pick_entry(8);
    other = pick_entry(entry);
    address = link ? link_address(1, LINK_CONTROL) : TABLE_BASE + 16'(entry);
    expected = link ? {29'd0, part_mask[1], part_round[1]} : table_model[entry];
    start = reg_presentations;
    reg_drop_on_reset = drop;
    fork
      reg_access(1'b0, address, 32'd0, rdata, acked);
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge reg_clk);
        if (together)
          both_resets(random_below(8), random_below(8));
        else
          reg_reset(REG_RESET_CYCLES);
        if (!reg_busy) begin
          if (link)
            link_expect(2, LINK_CONTROL, {29'd0, part_mask[2], part_round[2]}, "next link read after reg_rst_n");
          else
            reg_expect(TABLE_BASE + 16'(other), table_model[other], "next read after reg_rst_n");
        end
      end
    join
    reg_drop_on_reset = 1'b0;
    if (!drop && !acked)
      fail("held request lost at reg_rst_n");
    if (acked && rdata !== expected && !(together && link && rdata === 0)) begin
      how = together ? "both resets" : "reg_rst_n";
      if (drop)
        how = {how, ", request dropped in reset"};
      else
        how = {how, ", request held"};
      fail($sformatf("read across a reset gave %h, expected %h (parity %0d, reset %0d reg_clk cycles after the request, %s)",
                     rdata, expected, parity, offset + 1, how));
    end
  endtask

  // rst_n alone in one cycle of a link read
  task automatic core_link_trial(input int parity, input int offset);
    int start;
    logic [31:0] rdata;
    bit acked;
    link_write(1, LINK_CONTROL, 6);
    set_parity(parity);
    start = reg_presentations;
    fork
      reg_access(1'b0, link_address(1, LINK_CONTROL), 32'd0, rdata, acked);
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge clk);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    if (!acked)
      fail("link read lost at rst_n");
    else if (reg_ack_cycle < core_reset_start && rdata !== 32'd6)
      fail($sformatf("link read before rst_n gave %h", rdata));
    else if (reg_ack_cycle > core_reset_end && rdata !== 32'd0)
      fail($sformatf("link read after rst_n gave %h", rdata));
  endtask

  // Each reset in each cycle of a transfer at both toggle parities
  task automatic run_handshake();
    logic [31:0] rdata;
    int reg_length;
    longint link_length;
    for (int i = 8; i < BINS; i++) begin
      table_model[i] = 32'(random64());
      reg_write(TABLE_BASE + 16'(i), table_model[i]);
    end
    reg_read(TABLE_BASE + 16'd9, rdata);
    reg_length = transfer_reg_cycles;
    $display("a table read takes %0d clk cycles, %0d reg_clk cycles", transfer_cycles, reg_length);

    $display("rst_n alone in each clk cycle of a table transfer");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= int'(transfer_cycles) + 4; offset++)
        for (int write = 0; write < 2; write++)
          core_reset_trial(parity, offset, 1'(write));

    $display("reg_rst_n alone in each reg_clk cycle of a table transfer");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= reg_length + 2; offset++)
        for (int drop = 0; drop < 2; drop++)
          reg_reset_trial(parity, offset, 1'(drop), 1'b0, 1'b0);

    $display("both resets at minimum length in each reg_clk cycle of a table transfer");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= reg_length + 2; offset++)
        reg_reset_trial(parity, offset, 1'(random_below(2)), 1'b1, 1'b0);

    link_write(1, LINK_CONTROL, 6);
    link_write(2, LINK_CONTROL, 3);
    reg_read(link_address(1, LINK_CONTROL), rdata);
    link_length = transfer_cycles;
    $display("a link read takes %0d clk cycles, %0d reg_clk cycles", link_length, transfer_reg_cycles);

    $display("reg_rst_n alone in a link read, with the request held or replaced");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= transfer_reg_cycles + 2; offset++)
        for (int drop = 0; drop < 2; drop++)
          reg_reset_trial(parity, offset, 1'(drop), 1'b0, 1'b1);

    $display("rst_n alone in a link read");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= int'(link_length) + 4; offset++)
        core_link_trial(parity, offset);

    choose_active_bins(8);
    load_table(1'b0);
    decode_one_bin("after the transfer sweeps");
  endtask

  // Both resets at minimum length from random states
  task automatic run_together();
    logic [31:0] rdata;
    bit acked;
    int start;
    choose_active_bins(16);
    load_table(1'b0);
    for (int trial = 0; trial < 4; trial++) begin
      $display("both resets from a random state, trial %0d", trial);
      for (int part = 0; part < PARTITIONS; part++)
        if (random_below(2) == 1)
          link_write(part, LINK_CONTROL, 1 + random_below(7));
      enable_decoder();
      start_stream(2 + random_below(2), PATTERN_RANDOM, random_below(20), 4);
      repeat (300 + random_below(2500)) @(negedge clk);
      start = reg_presentations;
      reg_drop_on_reset = 1'b1;
      fork
        reg_access(1'b0, (random_below(2) == 1) ? CONTROL : link_address(random_below(8), LINK_CONTROL), 32'd0, rdata,
                   acked);
        begin
          wait (reg_presentations != start);
          repeat (random_below(40)) @(negedge clk);
          both_resets(random_below(12), random_below(12));
        end
      join
      reg_drop_on_reset = 1'b0;
      if (acked)
        $display("transfer in flight ended with %h", rdata);
      expect_defaults("after both resets");
      link_expect(random_below(8), LINK_CONTROL, 0, "partition CONTROL after both resets");
      wait_stream();
      decode_one_bin("after both resets");
    end
  endtask

  // reg_rst_n alone in one cycle of a table write
  task automatic table_write_trial(input int parity, input int offset, input bit drop);
    int entry;
    int start;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    string how;
    set_parity(parity);
    entry = pick_entry(8);
    old_value = table_model[entry];
    value = 32'(random64());
    start = reg_presentations;
    reg_drop_on_reset = drop;
    fork
      reg_access(1'b1, TABLE_BASE + 16'(entry), value, rdata, acked);
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge reg_clk);
        reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_drop_on_reset = 1'b0;
    if (!drop && !acked)
      fail("held table write lost at reg_rst_n");
    reg_read(TABLE_BASE + 16'(entry), rdata);

    // A dropped write that was not acknowledged may or may not have reached the table
    how = acked ? "acknowledged" : "dropped";
    if ((acked && rdata !== value) || (!acked && rdata !== value && rdata !== old_value))
      fail($sformatf("table write across reg_rst_n left %h, wrote %h over %h (parity %0d, reset %0d reg_clk cycles after the request, %s)",
                     rdata, value, old_value, parity, offset + 1, how));
    table_model[entry] = rdata;
  endtask

  // Reset the reg_clk domain from this instant, for at least its minimum length
  task automatic reg_reset_now(input int length);
    reg_rst_n = 1'b0;
    #(length * reg_period_ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    acks_since_reset = 0;
    if (!reg_busy)
      reg_free_time = $realtime;
  endtask

  // reg_rst_n alone in one clk cycle of a link write, with the request held or replaced after the reset
  task automatic link_write_trial(input int parity, input int part, input int offset, input bit replace);
    int start;
    int old_value;
    int value;
    int other_part;
    int other_value;
    logic [31:0] rdata;
    bit acked;
    string how;

    // Start from a nonzero value, so that a frame cut short shows
    if ({part_mask[part], part_round[part]} == 0)
      link_write(part, LINK_CONTROL, 1 + random_below(7));
    old_value = {part_mask[part], part_round[part]};
    value = 1 + random_below(7);
    while (value == old_value)
      value = 1 + random_below(7);
    other_part = (part + 1 + random_below(PARTITIONS - 1)) % PARTITIONS;
    other_value = random_below(8);
    set_parity(parity);
    start = reg_presentations;
    reg_drop_on_reset = replace;
    fork
      reg_access(1'b1, link_address(part, LINK_CONTROL), 32'(value) | 32'hbeef_0000, rdata, acked);
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge clk);
        reg_reset_now(REG_RESET_CYCLES);
        if (replace && !reg_busy)
          link_write(other_part, LINK_CONTROL, other_value);
      end
    join
    reg_drop_on_reset = 1'b0;
    if (!replace && !acked)
      fail("held link write lost at reg_rst_n");

    // A frame that the core started finishes, and a dropped request may not have reached the core
    reg_read(link_address(part, LINK_CONTROL), rdata);
    how = acked ? "acknowledged" : replace ? "dropped" : "held";
    if (rdata !== 32'(value) && (acked || !replace || rdata !== 32'(old_value)))
      fail($sformatf("link write across reg_rst_n left %0d in partition %0d, wrote %0d over %0d (parity %0d, reset %0d clk cycles after the request, %s)",
                     rdata, part, value, old_value, parity, offset + 1, how));
    part_round[part] = rdata[0];
    part_mask[part] = rdata[2:1];
    if (replace)
      link_expect(other_part, LINK_CONTROL, other_value, "link write in the first cycle after reg_rst_n");
  endtask

  // rst_n alone in one cycle of a link write
  task automatic core_link_write_trial(input int parity, input int part, input int offset);
    int start;
    int value;
    int other;
    int expected;
    longint ack_cycle;
    logic [31:0] rdata;
    bit acked;
    string how;
    value = 1 + random_below(7);
    other = (part + 1 + random_below(PARTITIONS - 1)) % PARTITIONS;
    set_parity(parity);
    start = reg_presentations;
    fork
      begin
        reg_access(1'b1, link_address(part, LINK_CONTROL), 32'(value) | 32'hbeef_0000, rdata, acked);
        ack_cycle = reg_ack_cycle;
      end
      begin
        wait (reg_presentations != start);
        repeat (offset) @(negedge clk);
        core_reset(CORE_RESET_CYCLES);
        if (!reg_busy)
          link_expect(other, LINK_CONTROL, 0, "first link read after rst_n");
      end
    join
    if (!acked)
      fail("link write lost at rst_n");

    // An acknowledge before the reset ends is for a write that the reset then cleared
    expected = (ack_cycle <= core_reset_end) ? 0 : value;
    how = (expected == 0) ? "acknowledged before the reset ended" : "carried out again";
    link_expect(part, LINK_CONTROL, expected,
                $sformatf("link write across rst_n (parity %0d, rst_n %0d cycles after the request, %s)", parity,
                          offset + 1, how));
    part_round[part] = expected[0];
    part_mask[part] = 2'(expected >> 1);
  endtask

  // Writes across each reset in each cycle of the transfer at both toggle parities
  task automatic run_reset_write();
    int table_length;
    longint link_length;
    for (int i = 8; i < BINS; i++) begin
      table_model[i] = 32'(random64());
      reg_write(TABLE_BASE + 16'(i), table_model[i]);
    end
    table_length = transfer_reg_cycles;
    link_write(7, LINK_CONTROL, 5);
    link_length = transfer_cycles;
    $display("a table write takes %0d reg_clk cycles, a link write %0d clk cycles", table_length, link_length);

    $display("reg_rst_n alone in each reg_clk cycle of a table write, with the request held or dropped");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= table_length + 2; offset++)
        for (int drop = 0; drop < 2; drop++)
          table_write_trial(parity, offset, 1'(drop));

    $display("reg_rst_n alone in each clk cycle of a link write, with the request held or replaced");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= int'(link_length) + 8; offset++)
        for (int replace = 0; replace < 2; replace++)
          link_write_trial(parity, (offset + 3 * replace + parity) % PARTITIONS, offset, 1'(replace));

    $display("rst_n alone in each clk cycle of a link write, then a link access in the first cycle after it");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset <= int'(link_length) + 4; offset++)
        core_link_write_trial(parity, (offset + parity) % PARTITIONS, offset);

    check_partitions("after the write sweeps");
    reg_expect(ERROR, 0, "ERROR after the write sweeps");
    choose_active_bins(8);
    load_table(1'b0);
    decode_one_bin("after the write sweeps");
  endtask

  // Hold the RTL's own assertions off until both resets have reached every register
  // The resets are synchronous and pass through the reset synchronizers and the spine's reset stages, so until then
  // the registers hold their power-up values, and checks such as a bank never read and written at once would judge
  // those. Sign-off's gate simulation starts from drawn values: with one draw on the b2cf57c layout a bank of u_part2
  // saw both at 3 ns, while rst_n was still low.
  initial begin
    $assertoff;
    for (int i = 0; i < BINS; i++) begin
      table_known[i] = 1'b0;
      bin_active[i] = 1'b1;
    end
    for (int part = 0; part < PARTITIONS; part++) begin
      part_round[part] = 1'b0;
      part_mask[part] = '0;
      sat_expected[part] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = next_random(64'(seed) ^ 64'h5555_aaaa_3333_cccc);
    load_cases();
    $display("test %s, seed %0d, clk %0.4f ns, reg_clk %0.4f ns", test_name, seed, period_ns, reg_period_ns);

    // Reset both domains
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES + 1) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $asserton;
    checks_on = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_checks_on = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "gaps":        run_gaps();
      "saturate":    run_saturate();
      "table":       run_table();
      "busy":        run_busy();
      "reset_core":  run_reset_core();
      "reset_reg":   run_reset_reg();
      "handshake":   run_handshake();
      "together":    run_together();
      "reset_write": run_reset_write();
      default:    fail({"unknown test ", test_name});
    endcase
    wait_output();
    $display("%0d beats checked, %0d cut by resets", beats_checked, beats_cut);
    if (beats_checked == 0)
      fail("no beat checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
