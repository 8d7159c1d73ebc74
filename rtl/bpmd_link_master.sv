// Register link master

module bpmd_link_master (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        start,
  input  logic        write,
  input  logic [2:0]  partition,
  input  logic [5:0]  register_address,
  input  logic [15:0] data,
  output logic        idle,
  output logic        done,
  output logic [15:0] answer,
  output logic [7:0]  link_out,
  input  logic [7:0]  link_in
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    LISTEN,
    RECEIVE
  } state_t;

  state_t      state;
  logic [23:0] frame;
  logic [4:0]  bit_count;
  logic [2:0]  target;
  logic        read;
  logic        answer_bit;
  logic        last_bit;

  assign idle = state == IDLE;
  assign last_bit = bit_count == 5'd0;

  // Step through request, wait and answer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      bit_count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEND;
            bit_count <= 5'd23;
          end
        end
        SEND: begin
          bit_count <= bit_count - 5'd1;
          if (last_bit && read) begin
            state <= LISTEN;
          end
          if (last_bit && !read) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        LISTEN: begin
          if (answer_bit) begin
            state <= RECEIVE;
            bit_count <= 5'd15;
          end
        end
        default: begin
          bit_count <= bit_count - 5'd1;
          if (last_bit) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Load the frame, then shift it out most significant bit first
  always_ff @(posedge clk) begin
    if (start && idle) begin
      frame <= {1'b1, write, register_address, data};
      target <= partition;
      read <= !write;
    end else begin
      frame <= {frame[22:0], 1'b0};
    end
  end

  // Drive the target's link input, all others idle at 0
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (core_reset) begin
        link_out[index] <= 1'b0;
      end else begin
        link_out[index] <= (state == SEND) && (target == 3'(index)) && frame[23];
      end
    end
  end

  // Register the target's answer bit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      answer_bit <= 1'b0;
    end else begin
      answer_bit <= link_in[target];
    end
  end

  // Shift in the answer
  always_ff @(posedge clk) begin
    if (state == RECEIVE) begin
      answer <= {answer[14:0], answer_bit};
    end
  end

endmodule
