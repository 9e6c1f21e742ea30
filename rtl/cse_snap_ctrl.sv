// Snapshot control and bitmaps

module cse_snap_ctrl (
  input  logic       clk,
  input  logic       zone_clk,
  input  logic       rst,
  input  logic       snap_start,
  input  logic       snap_done,
  output logic       snapshot_active,

  input  logic       lookup_update,
  input  logic       lookup_scan,
  input  logic [7:0] lookup_index,
  output logic       lookup_copy,
  output logic       lookup_saved
);

  logic [255:0] unscanned;
  logic [255:0] saved;
  logic [255:0] unscanned_now;
  logic [255:0] saved_now;
  logic [255:0] select;
  logic         freeze_pending;

  // Arm the bitmaps through a flag on the freeze edge
  // The flag stands for the armed bitmaps in the cycle after the freeze edge, and the bitmaps take the armed value
  // on the next edge, so snap_start drives one flop instead of 512.
  always_ff @(posedge zone_clk) begin
    if (rst)
      freeze_pending <= 1'b0;
    else
      freeze_pending <= snap_start;
  end

  assign unscanned_now = unscanned | {256{freeze_pending}};
  assign saved_now = saved & ~{256{freeze_pending}};

  // Look up the read-stage counter
  assign select = 256'd1 << lookup_index;
  assign lookup_copy = lookup_update & (|(select & unscanned_now & ~saved_now));
  assign lookup_saved = |(select & saved_now);

  // Mark copies and scanned counters
  // A copy sets saved in its own read stage, so an update one cycle behind it to the same counter sees the bit and
  // leaves the shadow alone.
  always_ff @(posedge zone_clk) begin
    if (rst) begin
      unscanned <= '0;
      saved <= '0;
    end else begin
      saved <= saved_now | (select & unscanned_now & {256{lookup_update}});
      unscanned <= unscanned_now & ~(select & {256{lookup_scan}});
    end
  end

  // Hold the zone open from the freeze to the done pulse
  always_ff @(posedge clk) begin
    if (rst)
      snapshot_active <= 1'b0;
    else if (snap_start)
      snapshot_active <= 1'b1;
    else if (snap_done)
      snapshot_active <= 1'b0;
  end

`ifndef SYNTHESIS
  // Hold the checks until the first reset, because gate-level runs start every register from any value
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  // Check the command and slot rules
  second_snapshot : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) snap_start |-> !snapshot_active)
    else $error("snap_start during a snapshot");
  bubble_holds_port : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                                       !(lookup_update && lookup_scan))
    else $error("update and scan in one read stage");
`endif

endmodule
