// Four-state reset check of bpmd_part

`timescale 1ns/10fs

module reset_xcheck_part_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam int W = 12;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int BINS = 256;
  localparam int SLOTS = 4;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int MISSES_SHOWN = 20;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         wr_valid = 1'b0;
  logic         wr_buffer = 1'bx;
  logic [1:0]   wr_slot = 'x;
  logic [7:0]   wr_bin = 'x;
  logic [63:0]  wr_data = 'x;
  logic         rd_valid = 1'b0;
  logic         rd_buffer = 1'bx;
  logic [1:0]   rd_slot = 'x;
  logic [7:0]   rd_bin = 'x;
  logic [W-1:0] ph_cos = 'x;
  logic [W-1:0] ph_sin = 'x;
  logic         vc_valid;
  logic [71:0]  vc_data;
  logic         cfg_sdi = 1'b0;
  logic         cfg_sdo;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  bpmd_part dut (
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

  string         phase = "start";
  bit            checking = 1'b0;
  bit            driving = 1'b0;
  longint        samples = 0;
  longint        misses = 0;
  int            unknown_count [4];
  string         output_names [4] = '{"vc_valid", "cfg_sdo", "scan_out", "vc_data in a valid beat"};
  longint        valid_beats = 0;
  int            failures = 0;
  logic [63:0]   random_state = 64'h9e37_79b9_7f4a_7c15;
  logic [74:0]   write_queue [$];
  logic [10:0]   read_queue [$];
  bit [1:0]      twiddle_due;
  logic [2*W-1:0] twiddle_word [2];

  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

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

  // Pick a twiddle component other than -2^(W-1), which the table never gives
  function automatic logic [W-1:0] twiddle_value();
    logic [W-1:0] value;
    value = W'(random64());
    if (value == {1'b1, {(W - 1){1'b0}}})
      value = '0;
    return value;
  endfunction

  // Count a sample of an output with an unknown bit
  function automatic string note(input int index, input string value);
    unknown_count[index]++;
    return {" ", output_names[index], "=", value};
  endfunction

  // Check every control output, and the data of a valid beat
  always @(negedge clk) begin
    string unknown;
    if (checking) begin
      unknown = "";
      if ($isunknown(vc_valid))
        unknown = {unknown, note(0, $sformatf("%b", vc_valid))};
      if ($isunknown(cfg_sdo))
        unknown = {unknown, note(1, $sformatf("%b", cfg_sdo))};
      if ($isunknown(scan_out))
        unknown = {unknown, note(2, $sformatf("%b", scan_out))};
      if (vc_valid === 1'b1) begin
        valid_beats++;
        if ($isunknown(vc_data))
          unknown = {unknown, note(3, $sformatf("%h", vc_data))};
      end
      samples++;
      if (unknown != "") begin
        misses++;
        if (misses <= MISSES_SHOWN)
          fail($sformatf("%s:%s", phase, unknown));
      end
    end
  end

  // Drive one cycle of commands, each phase word two cycles after its read
  always @(negedge clk) begin
    int read_bank;
    logic [74:0] entry;
    if (driving) begin
      if (twiddle_due[1])
        {ph_cos, ph_sin} = twiddle_word[1];
      else
        {ph_cos, ph_sin} = 'x;
      twiddle_due[1] = twiddle_due[0];
      twiddle_word[1] = twiddle_word[0];
      twiddle_due[0] = 1'b0;

      read_bank = -1;
      if (read_queue.size() > 0) begin
        {rd_buffer, rd_slot, rd_bin} = read_queue.pop_front();
        rd_valid = 1'b1;
        read_bank = int'({rd_buffer, rd_slot});
        twiddle_due[0] = 1'b1;
        twiddle_word[0] = {twiddle_value(), twiddle_value()};
      end else begin
        rd_valid = 1'b0;
        rd_buffer = 1'bx;
        rd_slot = 'x;
        rd_bin = 'x;
      end

      wr_valid = 1'b0;
      wr_buffer = 1'bx;
      wr_slot = 'x;
      wr_bin = 'x;
      wr_data = 'x;
      if (write_queue.size() > 0) begin
        entry = write_queue[0];
        if (int'(entry[74:72]) != read_bank) begin
          void'(write_queue.pop_front());
          wr_valid = 1'b1;
          {wr_buffer, wr_slot, wr_bin, wr_data} = entry;
        end
      end
    end
  end

  // Queue a range bin of writes, slot-major
  task automatic queue_writes(input bit buffer);
    for (int k = 0; k < SLOTS; k++)
      for (int n = 0; n < BINS; n++)
        write_queue.push_back({buffer, 2'(k), 8'(n), random64()});
  endtask

  // Queue the four slot reads of every cell of a buffer
  task automatic queue_reads(input bit buffer);
    for (int n = 0; n < BINS; n++)
      for (int k = 0; k < SLOTS; k++)
        read_queue.push_back({buffer, 2'(k), 8'(n)});
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((write_queue.size() > 0 || read_queue.size() > 0) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (write_queue.size() > 0 || read_queue.size() > 0)
      fail($sformatf("%s: commands not drained", phase));
    repeat (20) @(negedge clk);
  endtask

  // Send one link frame, most significant bit first, and take a read's answer
  task automatic link_frame(input bit write, input logic [5:0] address, input logic [15:0] data);
    logic [23:0] frame;
    logic [15:0] answer;
    int waited;
    frame = {1'b1, write, address, data};
    for (int b = 23; b >= 0; b--) begin
      @(negedge clk);
      cfg_sdi = frame[b];
    end
    @(negedge clk);
    cfg_sdi = 1'b0;
    if (write)
      return;
    waited = 1;
    while (cfg_sdo !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_sdo !== 1'b1) begin
      fail($sformatf("%s: no link answer for register %0d", phase, address));
      return;
    end
    for (int b = 15; b >= 0; b--) begin
      @(negedge clk);
      answer[b] = cfg_sdo;
    end
    if ($isunknown(answer))
      fail($sformatf("%s: link answer %h for register %0d", phase, answer, address));
    repeat (2) @(negedge clk);
  endtask

  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset_xcheck: bpmd_part from an all-X start, rst_n %0d clk cycles", RESET_CYCLES);

    // Reset from an unknown state
    #(3.0);
    $display("reset_xcheck: outputs before reset vc_valid=%b cfg_sdo=%b scan_out=%b", vc_valid, cfg_sdo, scan_out);
    phase = "first reset";
    pulse_reset();
    checking = 1'b1;

    // Idle after reset
    phase = "idle after reset";
    $display("reset_xcheck: idle for %0d cycles", IDLE_CYCLES);
    driving = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Configure over the link
    phase = "link access";
    $display("reset_xcheck: link writes and reads");
    link_frame(1'b1, 6'd0, 16'h0001);
    link_frame(1'b0, 6'd0, 16'h0000);
    link_frame(1'b0, 6'd1, 16'h0000);
    link_frame(1'b0, 6'd9, 16'h0000);
    link_frame(1'b1, 6'd0, 16'h0000);

    // Decode two range bins, writing one buffer while reading the other
    phase = "workload";
    $display("reset_xcheck: write and decode two range bins");
    queue_writes(1'b0);
    wait_drained();
    queue_writes(1'b1);
    queue_reads(1'b0);
    fork
      wait_drained();
      begin
        repeat (200) @(negedge clk);
        link_frame(1'b0, 6'd1, 16'h0000);
      end
    join
    queue_reads(1'b1);
    wait_drained();
    $display("reset_xcheck: %0d valid output beats so far", valid_beats);
    if (valid_beats == 0)
      fail("the workload gave no valid output beat, so no output data was checked");

    // Reset in mid-traffic
    phase = "reset in mid-traffic";
    $display("reset_xcheck: reset in mid-traffic");
    queue_writes(1'b0);
    queue_reads(1'b1);
    repeat (300) @(negedge clk);
    pulse_reset();
    write_queue.delete();
    read_queue.delete();

    // Idle after the second reset
    phase = "idle after the second reset";
    repeat (IDLE_CYCLES) @(negedge clk);
    link_frame(1'b0, 6'd0, 16'h0000);

    $display("reset_xcheck: %0d samples of the control outputs, %0d with an unknown bit, %0d valid beats",
             samples, misses, valid_beats);
    if (misses > MISSES_SHOWN)
      $display("reset_xcheck: %0d more samples with an unknown bit not shown", misses - MISSES_SHOWN);
    for (int index = 0; index < $size(unknown_count); index++)
      if (unknown_count[index] > 0)
        $display("reset_xcheck: %s unknown in %0d samples", output_names[index], unknown_count[index]);
    if (failures == 0)
      $display("RESET XCHECK PASS bpmd_part");
    else
      $display("RESET XCHECK FAIL bpmd_part: %0d failures", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(100_000.0);
    fail("watchdog expired");
    $display("RESET XCHECK FAIL bpmd_part: watchdog");
    $finish;
  end

endmodule
