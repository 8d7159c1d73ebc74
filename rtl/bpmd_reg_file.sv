// Register file, clk side

module bpmd_reg_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        handshake_clear,
  input  logic        port_clear_seen,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,
  input  logic        busy,
  input  logic        enabled,
  input  logic [31:0] beat_count,
  output logic        enable_request,
  output logic        disable_request,
  output logic        table_select,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,
  input  logic        link_idle,
  input  logic        link_done,
  input  logic [15:0] link_answer,
  output logic        link_start,
  output logic        link_write,
  output logic [2:0]  link_partition,
  output logic [5:0]  link_register,
  output logic [15:0] link_data
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_READ,
    LINK_START,
    LINK_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        start;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        control_hit;
  logic        status_hit;
  logic        error_hit;
  logic        beat_count_hit;
  logic        table_hit;
  logic        link_hit;
  logic        enable_refused;
  logic        table_refused;
  logic        link_refused;
  logic [2:0]  error;
  logic        response_load;
  logic [31:0] response_next;
  logic        request_clk;
  logic        response_clk;

  // Synchronize the request toggle
  bpmd_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // Start on a new request toggle, whose address and data are already stable
  assign start = (state == WAIT_REQUEST) & (request_seen != acknowledge_toggle);

  // Copy the request into clk
  bpmd_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start | core_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= request_write;
    address <= request_address;
    write_data <= request_write_data;
  end

  // Decode the address
  assign control_hit = address == 16'h0000;
  assign status_hit = address == 16'h0001;
  assign error_hit = address == 16'h0002;
  assign beat_count_hit = address == 16'h0003;
  assign table_hit = address[15:8] == 8'h01;
  assign link_hit = address[15:9] == 7'h01;

  // Refuse an enable, a table access or a link write while busy
  assign enable_refused = (state == EXECUTE) & control_hit & write & write_data[0] & busy;
  assign table_refused = (state == EXECUTE) & table_hit & busy;
  assign link_refused = (state == EXECUTE) & link_hit & write & busy;

  // Enable or disable decoding
  assign enable_request = (state == EXECUTE) & control_hit & write & write_data[0] & !busy;
  assign disable_request = (state == EXECUTE) & control_hit & write & !write_data[0];

  // Step through the access
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      state <= WAIT_REQUEST;
      acknowledge_toggle <= 1'b0;
      table_select <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_hit && !busy) begin
            state <= TABLE_ACCESS;
            table_select <= 1'b1;
          end else if (link_hit && !link_refused) begin
            state <= LINK_START;
          end else begin
            state <= RESPOND;
          end
        end
        TABLE_ACCESS: begin
          state <= TABLE_READ;
          table_select <= 1'b0;
        end
        TABLE_READ: begin
          state <= RESPOND;
        end
        LINK_START: begin
          // Let a frame left over from a register reset finish first
          if (link_idle) begin
            state <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (link_done) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= WAIT_REQUEST;
          acknowledge_toggle <= !acknowledge_toggle;
        end
      endcase
    end
  end

  // Drive the table port from the held request
  assign table_write = write;
  assign table_address = address[7:0];
  assign table_write_data = write_data;

  // Send a link frame once the link is free
  assign link_start = (state == LINK_START) & link_idle;
  assign link_write = write;
  assign link_partition = address[8:6];
  assign link_register = address[5:0];
  assign link_data = write_data[15:0];

  // Keep the sticky error bits, cleared by writing 1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error <= 3'd0;
    end else if ((state == EXECUTE) && error_hit && write) begin
      error <= error & ~write_data[2:0];
    end else begin
      error <= error | {link_refused, table_refused, enable_refused};
    end
  end

  // Select the read data
  always_comb begin
    response_load = 1'b0;
    response_next = 32'd0;
    if (state == EXECUTE) begin
      response_load = 1'b1;
      if (control_hit) begin
        response_next = {31'd0, enabled};
      end
      if (status_hit) begin
        response_next = {30'd0, enabled, busy};
      end
      if (error_hit) begin
        response_next = {29'd0, error};
      end
      if (beat_count_hit) begin
        response_next = beat_count;
      end
    end
    if (state == TABLE_READ) begin
      response_load = 1'b1;
      response_next = table_read_data;
    end
    if (state == LINK_WAIT) begin
      response_load = link_done;
      response_next = {16'd0, link_answer};
    end
  end

  // Hold the read data for reg_clk. The gate opens for the register side's reset and not for rst_n, so
  // that a core reset cannot change the data of an acknowledge already on its way to reg_clk.
  bpmd_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load | port_clear_seen),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_next;
  end

endmodule
