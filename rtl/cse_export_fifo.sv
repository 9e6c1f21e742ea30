// Export FIFO, core clock to export clock

module cse_export_fifo (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [129:0] write_word,
  output logic         write_ready,
  output logic         write_open,

  input  logic         clk_export,
  input  logic         export_rst,
  output logic         read_valid,
  output logic [129:0] read_word,
  input  logic         read_pop,
  output logic         read_stop
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] used_next;
  logic                    write_space_q;
  logic                    write_clear;
  logic                    write;
  logic                    alarm_synced;
  logic                    export_rst_synced;
  logic                    ack_synced;
  logic                    flush_cause;
  logic                    flush_request_q;
  logic [3:0]              quiet_q;
  logic                    quiet_done;

  // Read side
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_clear;
  logic                    request_synced;
  logic                    core_rst_synced;
  logic [2:0]              request_age_q;
  logic                    request_settled;
  logic                    request_seen_long;
  logic                    empty_now;
  logic                    empty_q;
  logic                    ack_q;
  logic                    alarm_q;
  logic                    hold_q;
  logic                    draining;
  logic                    advance;

  // Storage
  logic [DEPTH-1:0][129:0] entry;

  // Synchronize the read side's state
  cse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk   (clk),
    .clear (write_clear),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  cse_sync u_alarm_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (alarm_q),
    .q     (alarm_synced)
  );

  cse_sync u_ack_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (ack_q),
    .q     (ack_synced)
  );

  cse_sync u_export_rst_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (export_rst),
    .q     (export_rst_synced)
  );

  // Clear the pointer only while both domains are in reset, as at power up
  assign write_clear = core_rst & export_rst_synced;

  // Stop on either reset and restart after the read side has drained and acknowledged.
  // The acknowledge is trusted only after 15 quiet cycles, so that one still in flight from before
  // a reset or a pointer clear cannot release the write side.
  assign flush_cause = core_rst | alarm_synced;
  assign quiet_done = &quiet_q;

  always_ff @(posedge clk) begin
    if (flush_cause) begin
      quiet_q <= 4'd0;
    end else if (!quiet_done) begin
      quiet_q <= quiet_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_cause) begin
      flush_request_q <= 1'b1;
    end else if (ack_synced && quiet_done) begin
      flush_request_q <= 1'b0;
    end
  end

  assign write_open = !flush_request_q && !ack_synced;
  assign write_ready = write_open && write_space_q;
  assign write = write_valid && write_ready;

  // Advance the write pointer
  assign write_binary_next = write_binary_q + POINTER_BITS'(write);

  always_ff @(posedge clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  // Look ahead one word; a stale read pointer only understates the space
  assign used_next = write_binary_next - from_gray(read_gray_synced);

  always_ff @(posedge clk) begin
    if (write_clear) begin
      write_space_q <= 1'b0;
    end else begin
      write_space_q <= used_next < POINTER_BITS'(DEPTH);
    end
  end

  // Store words, each entry gated by its own write enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [129:0] word_q;
    logic         entry_clk;

    cse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_binary_q[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_word;
    end

    assign entry[i] = word_q;
  end

  // Synchronize the write side's state
  cse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk   (clk_export),
    .clear (read_clear),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  cse_sync u_request_sync (
    .clk   (clk_export),
    .clear (1'b0),
    .d     (flush_request_q),
    .q     (request_synced)
  );

  cse_sync u_core_rst_sync (
    .clk   (clk_export),
    .clear (1'b0),
    .d     (core_rst),
    .q     (core_rst_synced)
  );

  assign read_clear = export_rst & core_rst_synced;

  // Count how long the request has been seen since the export reset ended
  always_ff @(posedge clk_export) begin
    if (export_rst || !request_synced) begin
      request_age_q <= 3'd0;
    end else if (!request_seen_long) begin
      request_age_q <= request_age_q + 3'd1;
    end
  end

  assign request_settled = request_age_q >= 3'd2;
  assign request_seen_long = &request_age_q;

  // Compare pointers, and hold the comparison one cycle to skip a pointer caught mid-change
  assign empty_now = read_gray_q == write_gray_synced;

  always_ff @(posedge clk_export) begin
    empty_q <= empty_now;
  end

  // Acknowledge once the write side has stopped and every word up to its pointer is gone
  always_ff @(posedge clk_export) begin
    ack_q <= !export_rst && request_settled && empty_q && empty_now;
  end

  // Raise the alarm for the write side until its request has been seen for seven cycles after the
  // export reset. A shorter request could be the tail of one that the write side has already released.
  always_ff @(posedge clk_export) begin
    if (export_rst) begin
      alarm_q <= 1'b1;
    end else if (request_seen_long) begin
      alarm_q <= 1'b0;
    end
  end

  // Keep the port stopped after an export reset until a whole handshake has followed it
  always_ff @(posedge clk_export) begin
    if (export_rst) begin
      hold_q <= 1'b1;
    end else if (ack_q && !request_synced) begin
      hold_q <= 1'b0;
    end
  end

  assign draining = export_rst || hold_q || request_synced;

  // Drain one entry a cycle up to the synchronized write pointer, or pop for the port
  assign advance = draining ? !empty_now : read_pop;

  always_ff @(posedge clk_export) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (advance) begin
      read_binary_q <= read_binary_q + POINTER_BITS'(1);
      read_gray_q <= to_gray(read_binary_q + POINTER_BITS'(1));
    end
  end

  assign read_valid = !draining && !empty_now;
  assign read_word = entry[read_binary_q[3:0]];
  assign read_stop = draining;

endmodule
