// Scanner

module cse_scanner (
  input  logic        clk,
  input  logic        rst,
  input  logic        snap_start,

  // slot requests
  output logic        scan_request,
  output logic [7:0]  request_index,
  input  logic        slot_bubble,
  input  logic        slot_read,
  input  logic        slot_add,
  input  logic        slot_write,

  // frozen value sources
  input  logic        lookup_saved,
  input  logic [63:0] live_bytes,
  input  logic [63:0] live_packets,
  output logic        shadow_read,
  output logic [7:0]  shadow_index,
  input  logic [63:0] shadow_bytes,
  input  logic [63:0] shadow_packets,

  // record path
  output logic        scan_commit,
  output logic        scan_valid,
  output logic [7:0]  scan_index,
  output logic [63:0] scan_bytes,
  output logic [63:0] scan_packets,
  output logic        scan_last
);

  logic        slot_saved;
  logic        slot_output;
  logic [7:0]  result_index;
  logic [63:0] live_bytes_q;
  logic [63:0] live_packets_q;

  // Request one slot a counter, in index order
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_request <= 1'b0;
      request_index <= '0;
    end else if (snap_start) begin
      scan_request <= 1'b1;
      request_index <= '0;
    end else if (slot_bubble) begin
      request_index <= request_index + 8'd1;
      if (request_index == 8'd255)
        scan_request <= 1'b0;
    end
  end

  assign scan_commit = slot_bubble;

  // Sample saved in the read stage and the live value in the add stage
  always_ff @(posedge clk) begin
    if (slot_read)
      slot_saved <= lookup_saved;
    if (slot_add) begin
      live_bytes_q <= live_bytes;
      live_packets_q <= live_packets;
    end
  end

  // Read the shadow in the write stage of the bubble
  assign shadow_read = slot_write & slot_saved;
  assign shadow_index = result_index;

  // Pick the frozen value
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_output <= 1'b0;
      scan_valid <= 1'b0;
      scan_last <= 1'b0;
      result_index <= '0;
    end else begin
      slot_output <= slot_write;
      scan_valid <= slot_output;
      scan_last <= slot_output & (result_index == 8'd255);
      if (snap_start)
        result_index <= '0;
      else if (slot_output)
        result_index <= result_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_output) begin
      scan_index <= result_index;
      scan_bytes <= slot_saved ? shadow_bytes : live_bytes_q;
      scan_packets <= slot_saved ? shadow_packets : live_packets_q;
    end
  end

endmodule
