// Record packer, variable-length records

// verilator lint_off DECLFILENAME
module cse_packer (
// verilator lint_on DECLFILENAME
  input  logic         clk,
  input  logic         rst,

  input  logic         record_valid,
  input  logic [7:0]   record_index,
  // Variable records carry no class
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   record_class,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]  delta_bytes,
  input  logic [63:0]  delta_packets,
  input  logic         record_last,
  input  logic         record_pass,

  output logic         record_done,
  output logic         record_stored,
  output logic         row_opened,
  output logic         write_slot,
  output logic         row_write,
  output logic [255:0] row_data,
  output logic         frame_close,
  output logic [4:0]   frame_records,
  output logic [4:0]   frame_beats,
  output logic [3:0]   record_format,
  output logic         busy
);

  // Positions count bytes: a row holds 32 and a record takes 2 to 18
  localparam int ROW_BYTES = 32;

  logic         placing;
  logic         flush_pending;
  logic [255:0] open_row;
  logic [4:0]   fill;
  logic [3:0]   open_records;
  logic [8:0]   open_bytes;

  logic [3:0]   byte_length;
  logic [3:0]   packet_length;
  logic [127:0] body;
  logic [15:0]  header_q;
  logic [127:0] body_q;
  logic [4:0]   length_q;
  logic [5:0]   record_end_q;
  logic [30:0]  head_bytes_q;

  logic [255:0] header_ring;
  logic [255:0] body_ring;
  logic [255:0] header_rotated;
  logic [255:0] body_rotated;
  logic [255:0] rotated;
  logic [255:0] head_mask;
  logic [255:0] head_row;
  logic [255:0] tail_row;
  logic [5:0]   fill_after;
  logic [4:0]   records_after;
  logic [8:0]   bytes_after;
  logic         head_full;

  assign record_format = 4'd1;

  // Count the significant bytes of each delta
  always_comb begin
    byte_length = 4'd0;
    packet_length = 4'd0;
    for (int position = 0; position < 8; position++) begin
      if (|delta_bytes[8 * position +: 8])
        byte_length = 4'(position + 1);
      if (|delta_packets[8 * position +: 8])
        packet_length = 4'(position + 1);
    end
  end

  // Join both fields right-aligned; their leading zero bytes stay zero
  assign body = ({64'd0, delta_bytes} << (8 * packet_length)) | {64'd0, delta_packets};

  // Register lengths, the joined body and the head row's byte mask while the threshold is compared
  always_ff @(posedge clk) begin
    if (rst)
      placing <= 1'b0;
    else
      placing <= record_valid;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      header_q <= {record_index, byte_length, packet_length};
      body_q <= body;
      length_q <= 5'd2 + 5'(byte_length) + 5'(packet_length);
      record_end_q <= 6'(fill) + 6'd2 + 6'(byte_length) + 6'(packet_length);
      for (int position = 0; position < ROW_BYTES - 1; position++)
        head_bytes_q[position] <= 5'(position) >= fill;
    end
  end

  // Rotate the header to the fill byte and the body to end at the record's last byte, both within
  // one row; the bytes that wrap round form the tail. The body's zero bytes above its significant
  // ones fall on the header and before it, where an OR leaves them harmless.
  assign header_ring = record_stored ? {header_q, 240'd0} : '0;
  assign body_ring = record_stored ? {128'd0, body_q} : '0;
  assign header_rotated = 256'({header_ring, header_ring} >> (8 * fill));
  assign body_rotated = 256'({body_ring, body_ring} >> (8 * record_end_q[4:0]));
  assign rotated = header_rotated | body_rotated;

  // The last byte of a row always belongs to the head
  always_comb begin
    head_mask[7:0] = 8'hff;
    for (int position = 0; position < ROW_BYTES - 1; position++)
      head_mask[255 - 8 * position -: 8] = {8{head_bytes_q[position]}};
  end

  assign head_row = open_row | (rotated & head_mask);
  assign tail_row = rotated & ~head_mask;

  // Work out the row and frame state after this record
  assign record_stored = placing && record_pass;
  assign fill_after = record_stored ? record_end_q : 6'(fill);
  assign head_full = fill_after >= 6'(ROW_BYTES);
  assign records_after = 5'(open_records) + 5'(record_stored);
  assign bytes_after = open_bytes + (record_stored ? 9'(length_q) : 9'd0);

  assign record_done = placing;
  assign frame_close = placing && ((records_after == 5'd16) || (record_last && records_after != 5'd0));
  assign frame_records = records_after;
  assign frame_beats = 5'((bytes_after + 9'd15) >> 4);
  assign row_opened = record_stored && (fill == 5'd0 || record_end_q > 6'(ROW_BYTES));

  // Write the head row when it fills or the frame closes, and the tail one cycle later. The
  // flush cycle never meets a record, so the head row then holds the open row alone.
  assign write_slot = placing | flush_pending;
  assign row_write = flush_pending || (placing && (head_full || (frame_close && fill_after != 6'd0)));
  assign row_data = head_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_row <= '0;
      fill <= '0;
      open_records <= '0;
      open_bytes <= '0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      open_row <= '0;
      flush_pending <= 1'b0;
    end else if (placing) begin
      open_records <= frame_close ? 4'd0 : 4'(records_after);
      open_bytes <= frame_close ? 9'd0 : bytes_after;
      if (head_full) begin
        open_row <= tail_row;
        fill <= frame_close ? 5'd0 : 5'(fill_after - 6'(ROW_BYTES));
        flush_pending <= frame_close && fill_after != 6'(ROW_BYTES);
      end else if (frame_close) begin
        open_row <= '0;
        fill <= '0;
      end else begin
        open_row <= head_row;
        fill <= 5'(fill_after);
      end
    end
  end

  assign busy = write_slot;

endmodule
