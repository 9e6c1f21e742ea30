// Update port and slot schedule

module cse_upd_port (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        zone_clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic        sweep_busy,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [7:0]  upd_index,
  input  logic [23:0] upd_bytes,
  input  logic [7:0]  upd_packets,

  input  logic        scan_request,
  input  logic [7:0]  scan_index,
  input  logic        stage_room,

  output logic        read_update,
  output logic [7:0]  read_index,
  output logic [23:0] read_bytes,
  output logic [7:0]  read_packets,

  output logic        slot_bubble,
  output logic        slot_read,
  output logic        slot_add,
  output logic        slot_write
);

  logic ready_q;
  logic sweep_busy_q;
  logic take_slot;

  // Take a slot at most once in four cycles
  assign take_slot = scan_request & stage_room & ~slot_bubble & ~slot_read & ~slot_add;

  // Drive ready from a flop
  // Ready drops on the first edge that sees rst_n low, a cycle before the rest of the slice enters reset. It rises
  // two cycles after sweep_busy falls, together with the top's cfg_in_ready, which sees sweep_busy through a register.
  always_ff @(posedge clk) begin
    sweep_busy_q <= sweep_busy;
    ready_q <= rst_n & ~rst & ~sweep_busy_q & ~take_slot;
  end

  assign upd_ready = ready_q;

  // Capture the transfer, or the scanner's counter in a bubble
  always_ff @(posedge pipe_clk) begin
    if (rst)
      read_update <= 1'b0;
    else
      read_update <= upd_valid & ready_q;
  end

  always_ff @(posedge pipe_clk) begin
    read_index <= slot_bubble ? scan_index : upd_index;
    read_bytes <= upd_bytes;
    read_packets <= upd_packets;
  end

  // Track the slot through the pipeline
  always_ff @(posedge zone_clk) begin
    if (rst) begin
      slot_bubble <= 1'b0;
      slot_read <= 1'b0;
      slot_add <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      slot_bubble <= take_slot;
      slot_read <= slot_bubble;
      slot_add <= slot_read;
      slot_write <= slot_add;
    end
  end

endmodule
