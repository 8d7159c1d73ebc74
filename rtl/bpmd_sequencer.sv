// Cell sequencer

module bpmd_sequencer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        beat_valid,
  input  logic        enable_request,
  input  logic        disable_request,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_bin,
  output logic        next_valid,
  output logic [1:0]  next_slot,
  output logic [7:0]  next_bin,
  output logic        read_valid,
  output logic        read_buffer,
  output logic [1:0]  read_slot,
  output logic [7:0]  read_bin,
  output logic        busy,
  output logic        enabled,
  output logic [31:0] beat_count
);

  // Cycles from the issue of a bin's last read to its last beat at ang_
  localparam logic [3:0] FLIGHT_CYCLES = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    DRAIN
  } state_t;

  state_t      state;
  logic        accept_enable;
  logic [9:0]  write_position;
  logic        write_last;
  logic        bin_complete;
  logic        next_buffer;
  logic [9:0]  read_position;
  logic [3:0]  flight;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic [15:0] count_high_next;
  logic        count_carry;

  // Accept an enable only in IDLE
  assign accept_enable = enable_request & (state == IDLE);

  // Step the decoder states
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept_enable) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (disable_request) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!next_valid && (flight == 4'd0)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign enabled = state == CAPTURE;

  // Take beats only while capturing
  assign write_valid = beat_valid & enabled;

  // Count writes slot-major, one range bin per buffer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_position <= 10'd0;
      write_buffer <= 1'b0;
    end else if (accept_enable) begin
      write_position <= 10'd0;
      write_buffer <= 1'b0;
    end else if (write_valid) begin
      write_position <= write_position + 10'd1;
      write_buffer <= write_buffer ^ write_last;
    end
  end

  assign write_slot = write_position[9:8];
  assign write_bin = write_position[7:0];
  assign write_last = write_position == 10'h3FF;
  assign bin_complete = write_valid & write_last;

  // Count beats taken since the enable in two halves. The carry into the high half is registered and
  // its next value is kept ready, so the count reads correctly in the cycle between.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_low <= 16'd0;
      count_high <= 16'd0;
      count_carry <= 1'b0;
    end else if (accept_enable) begin
      count_low <= 16'd0;
      count_high <= 16'd0;
      count_carry <= 1'b0;
    end else begin
      if (write_valid) begin
        count_low <= count_low + 16'd1;
      end
      if (count_carry) begin
        count_high <= count_high_next;
      end
      count_carry <= write_valid & (count_low == 16'hFFFF);
    end
  end

  always_ff @(posedge clk) begin
    count_high_next <= count_high + 16'd1;
  end

  assign beat_count = {count_carry ? count_high_next : count_high, count_low};

  // Step through a complete bin's reads one cycle ahead of the issue register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_valid <= 1'b0;
      read_position <= 10'd0;
    end else if (bin_complete) begin
      next_valid <= 1'b1;
      read_position <= 10'd0;
    end else if (next_valid) begin
      next_valid <= read_position != 10'h3FF;
      read_position <= read_position + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_complete) begin
      next_buffer <= write_buffer;
    end
  end

  assign next_slot = read_position[1:0];
  assign next_bin = read_position[9:2];

  // Register the issue
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= next_buffer;
    read_slot <= next_slot;
    read_bin <= next_bin;
  end

  // Count down the pipeline after the last issue
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight <= 4'd0;
    end else if (next_valid) begin
      flight <= FLIGHT_CYCLES;
    end else if (flight != 4'd0) begin
      flight <= flight - 4'd1;
    end
  end

  // Check that a bin never completes while another is read
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(bin_complete && next_valid && (read_position != 10'h3FF)));
    end
  end

endmodule
