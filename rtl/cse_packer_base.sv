// Record packer, fixed 144-bit records

// verilator lint_off DECLFILENAME
module cse_packer (
// verilator lint_on DECLFILENAME
  input  logic         clk,
  input  logic         rst,

  input  logic         record_valid,
  input  logic [7:0]   record_index,
  input  logic [3:0]   record_class,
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

  // Positions count 16-bit units: a row holds 16 and a record takes 9. The open row never holds
  // its last unit, because a record that reaches it completes the row.
  localparam int RECORD_UNITS = 9;
  localparam int ROW_UNITS = 16;

  logic         placing;
  logic         flush_pending;
  logic [239:0] open_row;
  logic [3:0]   fill;
  logic [3:0]   open_records;

  logic [143:0] record;
  logic [495:0] placed;
  logic [255:0] head_row;
  logic [239:0] tail_row;
  logic [4:0]   record_end;
  logic [4:0]   fill_after;
  logic [4:0]   records_after;
  logic [7:0]   frame_units;
  logic         head_full;

  assign record_format = 4'd0;

  // Wait one cycle for the threshold result
  always_ff @(posedge clk) begin
    if (rst)
      placing <= 1'b0;
    else
      placing <= record_valid;
  end

  // Place the record behind the open row's contents; the part past the row end forms the tail
  assign record = record_stored ? {record_index, 4'd0, record_class, delta_bytes, delta_packets} : '0;
  assign placed = {record, 352'd0} >> (16 * fill);
  assign head_row = {open_row, 16'd0} | placed[495:240];
  assign tail_row = placed[239:0];

  // Work out the row and frame state after this record
  assign record_stored = placing && record_pass;
  assign record_end = 5'(fill) + 5'(RECORD_UNITS);
  assign fill_after = record_stored ? record_end : 5'(fill);
  assign head_full = fill_after >= 5'(ROW_UNITS);
  assign records_after = 5'(open_records) + 5'(record_stored);

  assign record_done = placing;
  assign frame_close = placing && ((records_after == 5'd16) || (record_last && records_after != 5'd0));
  assign frame_records = records_after;
  assign row_opened = record_stored && (fill == 4'd0 || record_end > 5'(ROW_UNITS));

  // Count payload beats of 8 units
  assign frame_units = 8'(records_after) * 8'(RECORD_UNITS);
  assign frame_beats = 5'((frame_units + 8'd7) >> 3);

  // Write the head row when it fills or the frame closes, and the tail one cycle later. The
  // flush cycle never meets a record, so the head row then holds the open row alone.
  assign write_slot = placing | flush_pending;
  assign row_write = flush_pending || (placing && (head_full || (frame_close && fill_after != 5'd0)));
  assign row_data = head_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_row <= '0;
      fill <= '0;
      open_records <= '0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      open_row <= '0;
      flush_pending <= 1'b0;
    end else if (placing) begin
      open_records <= frame_close ? 4'd0 : 4'(records_after);
      if (head_full) begin
        open_row <= tail_row;
        fill <= frame_close ? 4'd0 : 4'(fill_after - 5'(ROW_UNITS));
        flush_pending <= frame_close && fill_after != 5'(ROW_UNITS);
      end else if (frame_close) begin
        open_row <= '0;
        fill <= '0;
      end else begin
        open_row <= head_row[255:16];
        fill <= 4'(fill_after);
      end
    end
  end

  assign busy = write_slot;

endmodule
