// Four-state reset check of bpmd_top

`timescale 1ns/10fs

module reset_xcheck_top_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int BEATS = 1024;
  localparam int RANGE_BINS = 2;
  localparam int REG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int MISSES_SHOWN = 20;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ERROR = 16'h0002;
  localparam logic [15:0] BEAT_COUNT = 16'h0003;
  localparam logic [15:0] TABLE_BASE = 16'h0100;
  localparam logic [15:0] LINK_BASE = 16'h0200;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         fft_valid = 1'b0;
  logic [511:0] fft_data = 'x;
  logic         ang_valid;
  logic [575:0] ang_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'bx;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;

  bpmd_top dut (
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

  string       phase = "start";
  bit          checking = 1'b0;
  longint      samples = 0;
  longint      misses = 0;
  int          unknown_count [5];
  string       output_names [5] = '{"ang_valid", "reg_ack", "reg_rdata", "scan_out", "ang_data in a valid beat"};
  longint      valid_beats = 0;
  int          failures = 0;
  logic [31:0] table_words [256];
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  // Clocks, reg_clk at an odd phase to clk
  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %t: %s", $realtime, message);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Count a sample of an output with an unknown bit
  function automatic string note(input int index, input string value);
    unknown_count[index]++;
    return {" ", output_names[index], "=", value};
  endfunction

  // Check every control output, and the angle data of a valid beat
  task automatic check_outputs(input string clock_name);
    string unknown;
    unknown = "";
    if ($isunknown(ang_valid))
      unknown = {unknown, note(0, $sformatf("%b", ang_valid))};
    if ($isunknown(reg_ack))
      unknown = {unknown, note(1, $sformatf("%b", reg_ack))};
    if ($isunknown(reg_rdata))
      unknown = {unknown, note(2, $sformatf("%h", reg_rdata))};
    if ($isunknown(scan_out))
      unknown = {unknown, note(3, $sformatf("%b", scan_out))};
    if (ang_valid === 1'b1 && $isunknown(ang_data))
      unknown = {unknown, note(4, "x")};
    samples++;
    if (unknown != "") begin
      misses++;
      if (misses <= MISSES_SHOWN)
        fail($sformatf("%s, %s edge:%s", phase, clock_name, unknown));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
      if (ang_valid === 1'b1)
        valid_beats++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking)
      check_outputs("reg_clk");
  end

  // Run one register transfer and return its read data
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: no reg_ack for address %h", phase, address));
    rdata = reg_rdata;
    if (!write && $isunknown(rdata))
      fail($sformatf("%s: read of %h returned %h", phase, address, rdata));
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, 32'd0, rdata);
  endtask

  // Present range bins of random beats without gaps
  task automatic stream(input int range_bins, input int beats_each);
    for (int r = 0; r < range_bins; r++)
      for (int beat = 0; beat < beats_each; beat++) begin
        @(negedge clk);
        fft_valid = 1'b1;
        fft_data = {8{random64()}};
      end
    @(negedge clk);
    fft_valid = 1'b0;
    fft_data = 'x;
  endtask

  // Start both resets at their minimum lengths from the next falling edges
  task automatic both_resets();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Wait for the decoder to drain
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < DRAIN_TIMEOUT);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: BUSY still %b after %0d polls", phase, status[0], polls));
  endtask

  initial begin
    logic [31:0] rdata;
    longint      beats_before;

    $timeformat(-9, 3, " ns", 0);
    $display("reset_xcheck: bpmd_top from an all-X start, rst_n %0d clk cycles, reg_rst_n %0d reg_clk cycles",
             CORE_RESET_CYCLES, REG_RESET_CYCLES);
    $readmemh("tests/cases/twiddle_w12.hex", table_words);
    if ($isunknown(table_words[255]))
      fail("phase table file tests/cases/twiddle_w12.hex not read");

    // Reset from an unknown state
    #(3.0);
    $display("reset_xcheck: outputs before reset ang_valid=%b reg_ack=%b scan_out=%b", ang_valid, reg_ack, scan_out);
    phase = "first reset";
    both_resets();
    checking = 1'b1;

    // Idle after reset
    phase = "idle after reset";
    $display("reset_xcheck: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Read the status and load the phase table
    phase = "table load";
    reg_read(STATUS, rdata);
    reg_read(ERROR, rdata);
    $display("reset_xcheck: loading the phase table");
    for (int i = 0; i < 256; i++)
      reg_write(TABLE_BASE + 16'(i), table_words[i]);
    reg_read(TABLE_BASE + 16'd17, rdata);

    // Configure partitions over the link
    phase = "link access";
    $display("reset_xcheck: link writes and reads");
    reg_write(LINK_BASE | 16'(5 << 6), 32'h0000_0001);
    reg_read(LINK_BASE | 16'(5 << 6), rdata);
    reg_read(LINK_BASE | 16'(0 << 6) | 16'd1, rdata);
    reg_read(LINK_BASE | 16'(7 << 6) | 16'd1, rdata);
    reg_write(LINK_BASE | 16'(5 << 6), 32'h0000_0000);

    // Decode two range bins, with refused accesses while busy
    phase = "workload";
    $display("reset_xcheck: enable and stream %0d range bins", RANGE_BINS);
    reg_write(CONTROL, 32'h1);
    fork
      stream(RANGE_BINS, BEATS);
      begin
        repeat (BEATS + 100) @(negedge clk);
        reg_read(TABLE_BASE, rdata);
        reg_write(LINK_BASE, 32'h0000_0002);
        reg_read(ERROR, rdata);
        reg_read(BEAT_COUNT, rdata);
      end
    join
    reg_write(CONTROL, 32'h0);
    phase = "drain";
    wait_idle();
    reg_write(ERROR, 32'h7);
    $display("reset_xcheck: %0d valid output beats so far", valid_beats);
    if (valid_beats == 0)
      fail("the workload gave no valid output beat, so no angle data was checked");

    // Reset both domains in mid-traffic
    phase = "reset in mid-traffic";
    $display("reset_xcheck: both resets in mid-traffic");
    reg_write(CONTROL, 32'h1);
    beats_before = valid_beats;
    fork
      stream(1, BEATS);
      begin
        repeat (BEATS + 40) @(negedge clk);
        both_resets();
      end
    join
    if (valid_beats == beats_before)
      fail("no valid beat before the reset in mid-traffic");

    // Idle after the second reset
    phase = "idle after the second reset";
    repeat (IDLE_CYCLES) @(negedge clk);
    reg_read(STATUS, rdata);

    $display("reset_xcheck: %0d samples of the control outputs, %0d with an unknown bit, %0d valid beats",
             samples, misses, valid_beats);
    if (misses > MISSES_SHOWN)
      $display("reset_xcheck: %0d more samples with an unknown bit not shown", misses - MISSES_SHOWN);
    for (int index = 0; index < $size(unknown_count); index++)
      if (unknown_count[index] > 0)
        $display("reset_xcheck: %s unknown in %0d samples", output_names[index], unknown_count[index]);
    if (failures == 0)
      $display("RESET XCHECK PASS bpmd_top");
    else
      $display("RESET XCHECK FAIL bpmd_top: %0d failures", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200_000.0);
    fail("watchdog expired");
    $display("RESET XCHECK FAIL bpmd_top: watchdog");
    $finish;
  end

endmodule
