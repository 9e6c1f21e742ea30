// Staging buffer and drain

module cse_staging (
  input  logic         clk,
  input  logic         zone_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         snap_start,
  input  logic         scan_commit,
  output logic         stage_room,

  input  logic         record_done,
  input  logic         row_opened,
  input  logic         write_slot,
  input  logic         row_write,
  input  logic [255:0] row_data,
  input  logic         frame_close,
  input  logic [4:0]   frame_records,
  input  logic [4:0]   frame_beats,
  input  logic [3:0]   record_format,
  output logic         busy,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  localparam int ROWS = 64;
  // A waiting frame holds at least one row until the drain starts it, so one descriptor a row never runs out
  // before the rows do
  localparam int DESCRIPTORS = ROWS;

  logic         number_clk;
  logic         data_clk;
  logic [15:0]  snapshot_number;

  logic [15:0]  descriptor_snapshot [DESCRIPTORS];
  logic [4:0]   descriptor_records [DESCRIPTORS];
  logic [4:0]   descriptor_beats [DESCRIPTORS];
  logic [5:0]   descriptor_write;
  logic [5:0]   descriptor_read;
  logic [6:0]   descriptor_count;
  logic [6:0]   descriptor_count_next;

  logic [6:0]   room_rows;
  logic [6:0]   room_rows_next;
  logic         row_freed;

  logic [5:0]   write_row;
  logic [5:0]   read_row;
  logic         sending;
  logic [4:0]   beats_left;
  logic [3:0]   rows_left;
  logic         row_ready;
  logic         lower_next;
  logic [4:0]   head_beats;
  logic [3:0]   head_rows;
  logic         out_free;
  logic         start;
  logic         move;
  logic         row_consumed;
  logic         frame_end;
  logic         read_issue;

  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;
  logic         row_arrived;
  logic         row_clk;
  logic [255:0] held_row;

  // Number snapshots from 0 after reset
  cse_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (snap_start | rst),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (rst)
      snapshot_number <= 16'hffff;
    else
      snapshot_number <= snapshot_number + 16'd1;
  end

  // Store a descriptor for each closed frame, each entry behind its own clock gate
  for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_descriptor
    logic entry_clk;

    cse_clock_gate u_entry_gate (
      .clk         (zone_clk),
      .enable      (frame_close && descriptor_write == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      descriptor_snapshot[entry] <= snapshot_number;
      descriptor_records[entry] <= frame_records;
      descriptor_beats[entry] <= frame_beats;
    end
  end

  assign head_beats = descriptor_beats[descriptor_read];
  assign head_rows = 4'((head_beats + 5'd1) >> 1);

  // Drain one frame at a time: the descriptor beat, then each row's upper and lower half
  // The descriptor leaves the store when its beat is loaded; the frame's beat and row counts go on in beats_left and
  // rows_left.
  assign out_free = !drain_valid || drain_ready;
  assign start = !sending && descriptor_count != 7'd0 && out_free;
  assign move = sending && row_ready && out_free;
  assign row_consumed = move && (lower_next || beats_left == 5'd1);
  assign frame_end = move && beats_left == 5'd1;

  // Read a row whenever the last one is used up, unless the packer may write. The packer's
  // write slot is taken from its registers rather than its write enable, to keep its row logic
  // off the drain.
  assign read_issue = !write_slot && (start || (sending && rows_left != 4'd0 && (!row_ready || row_consumed)));

  always_ff @(posedge zone_clk) begin
    if (rst) begin
      sending <= 1'b0;
      beats_left <= '0;
      rows_left <= '0;
      row_ready <= 1'b0;
      lower_next <= 1'b0;
      write_row <= '0;
      read_row <= '0;
    end else begin
      if (row_write)
        write_row <= write_row + 6'd1;
      if (read_issue)
        read_row <= read_row + 6'd1;

      if (start) begin
        sending <= 1'b1;
        beats_left <= head_beats;
        rows_left <= head_rows - 4'(read_issue);
      end else begin
        if (read_issue)
          rows_left <= rows_left - 4'd1;
        if (move)
          beats_left <= beats_left - 5'd1;
        if (frame_end)
          sending <= 1'b0;
      end

      if (read_issue) begin
        row_ready <= 1'b1;
        lower_next <= 1'b0;
      end else if (row_consumed) begin
        row_ready <= 1'b0;
      end else if (move) begin
        lower_next <= 1'b1;
      end
    end
  end

  // Hold each beat until it is taken
  always_ff @(posedge zone_clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else if (start || move) begin
      drain_valid <= 1'b1;
      drain_last <= move && beats_left == 5'd1;
    end else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  // Load the data register through its own gate whenever it is free; drain_valid tells whether it
  // holds a beat. This keeps drain_ready off the 128 data flops.
  cse_clock_gate u_data_gate (
    .clk         (zone_clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!sending)
      drain_data <= {8'hc5, record_format, 4'd0, descriptor_snapshot[descriptor_read], 16'd0,
                     3'd0, descriptor_records[descriptor_read], 3'd0, head_beats, 64'd0};
    else if (row_arrived)
      drain_data <= ram_read_data[255:128];
    else
      drain_data <= lower_next ? held_row[127:0] : held_row[255:128];
  end

  // Hold each row from the cycle after its read
  // The macro's output is defined only in that cycle, while a stalled drain or a packer write can come between a
  // row's read and its last beat. In that cycle the drain takes the upper half straight from the macro.
  always_ff @(posedge zone_clk) begin
    if (rst)
      row_arrived <= 1'b0;
    else
      row_arrived <= read_issue;
  end

  cse_clock_gate u_row_gate (
    .clk         (zone_clk),
    .enable      (row_arrived),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    held_row <= ram_read_data;
  end

  // Give the packer's writes the port, so the last staging write is never held up by the drain
  assign ram_enable = !rst && (row_write || read_issue);
  assign ram_address = write_slot ? write_row : read_row;

  cse_ram_64x256 u_staging (
    .clk        (zone_clk),
    .enable     (ram_enable),
    .write      (row_write),
    .address    (ram_address),
    .write_data (row_data),
    .read_data  (ram_read_data)
  );

  // Reserve a row for every committed record. A record of at most 18 bytes opens at most one new
  // row, and the row padding of a frame close is covered because the open row counts as used. A
  // row read by the drain is returned one cycle late, which keeps the drain handshake out of the
  // room logic. Every frame that waits for the drain holds at least one row, so the descriptors,
  // one a row, never bind before the rows.
  assign room_rows_next = room_rows - 7'(scan_commit) + 7'(record_done && !row_opened) + 7'(row_freed);
  assign descriptor_count_next = descriptor_count + 7'(frame_close) - 7'(start);

  always_ff @(posedge zone_clk) begin
    if (rst) begin
      room_rows <= 7'(ROWS);
      row_freed <= 1'b0;
      descriptor_count <= '0;
      descriptor_write <= '0;
      descriptor_read <= '0;
      stage_room <= 1'b0;
    end else begin
      room_rows <= room_rows_next;
      row_freed <= read_issue;
      descriptor_count <= descriptor_count_next;
      if (frame_close)
        descriptor_write <= descriptor_write + 6'd1;
      if (start)
        descriptor_read <= descriptor_read + 6'd1;
      stage_room <= room_rows_next != 7'd0;
    end
  end

  assign busy = sending | drain_valid | row_freed | (room_rows != 7'(ROWS)) | (descriptor_count != 7'd0);

`ifndef SYNTHESIS
  // Check only after the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge zone_clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // Check the room accounting
  always_ff @(posedge zone_clk) begin
    if (reset_seen && !rst) begin
      assert (!(scan_commit && room_rows == 7'd0))
        else $error("scan_commit with no staging row left");
      assert (room_rows <= 7'(ROWS))
        else $error("staging room counter overflow: %0d", room_rows);
      assert (!(frame_close && descriptor_count == 7'(DESCRIPTORS)))
        else $error("descriptor store overflow");
    end
  end
`endif

endmodule
