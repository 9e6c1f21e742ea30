// Counter slice

module cse_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [7:0]   upd_index,
  input  logic [23:0]  upd_bytes,
  input  logic [7:0]   upd_packets,

  input  logic         snap_start,
  output logic         snap_done,
  output logic         sweep_busy,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  logic rst;
  logic pipe_clk;
  logic zone_clk;
  logic pipe_enable;
  logic zone_enable;

  // port and slots
  logic        read_update;
  logic [7:0]  read_index;
  logic [23:0] read_bytes;
  logic [7:0]  read_packets;
  logic        slot_bubble;
  logic        slot_read;
  logic        slot_add;
  logic        slot_write;

  // pipeline and memories
  logic             lookup_copy;
  logic             lookup_saved;
  logic [1:0]       live_read_enable;
  logic [6:0]       live_read_row;
  logic [1:0][63:0] live_read_bytes;
  logic [1:0][63:0] live_read_packets;
  logic [1:0]       live_write_enable;
  logic [6:0]       live_write_row;
  logic [63:0]      live_write_bytes;
  logic [63:0]      live_write_packets;
  logic             copy_write;
  logic [7:0]       copy_index;
  logic [63:0]      copy_bytes;
  logic [63:0]      copy_packets;
  logic [63:0]      old_bytes;
  logic [63:0]      old_packets;
  logic             pipe_busy;
  logic             live_sweep_busy;

  // scanner and shadow
  logic        snapshot_active;
  logic        scan_request;
  logic [7:0]  request_index;
  logic        shadow_read;
  logic [7:0]  shadow_index;
  logic [63:0] shadow_bytes;
  logic [63:0] shadow_packets;
  logic        scan_commit;
  logic        scan_valid;
  logic [7:0]  scan_index;
  logic [63:0] scan_bytes;
  logic [63:0] scan_packets;
  logic        scan_last;

  // record path
  logic stage_room;
  logic record_sweep_busy;
  logic zone_busy;

  // Register the reset locally
  always_ff @(posedge clk)
    rst <= ~rst_n;

  assign sweep_busy = rst | live_sweep_busy | record_sweep_busy;

  // Gate the update pipeline and the snapshot zone
  assign pipe_enable = upd_valid | read_update | slot_bubble | slot_read | pipe_busy | sweep_busy;
  assign zone_enable = snap_start | snapshot_active | zone_busy | sweep_busy;

  cse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  cse_clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (zone_enable),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  cse_upd_port u_upd_port (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .zone_clk     (zone_clk),
    .rst_n        (rst_n),
    .rst          (rst),
    .sweep_busy   (sweep_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_index    (upd_index),
    .upd_bytes    (upd_bytes),
    .upd_packets  (upd_packets),
    .scan_request (scan_request),
    .scan_index   (request_index),
    .stage_room   (stage_room),
    .read_update  (read_update),
    .read_index   (read_index),
    .read_bytes   (read_bytes),
    .read_packets (read_packets),
    .slot_bubble  (slot_bubble),
    .slot_read    (slot_read),
    .slot_add     (slot_add),
    .slot_write   (slot_write)
  );

  cse_snap_ctrl u_snap_ctrl (
    .clk             (clk),
    .zone_clk        (zone_clk),
    .rst             (rst),
    .snap_start      (snap_start),
    .snap_done       (snap_done),
    .snapshot_active (snapshot_active),
    .lookup_update   (read_update),
    .lookup_scan     (slot_read),
    .lookup_index    (read_index),
    .lookup_copy     (lookup_copy),
    .lookup_saved    (lookup_saved)
  );

  cse_update_pipe u_update_pipe (
    .clk                (pipe_clk),
    .rst                (rst),
    .read_update        (read_update),
    .read_scan          (slot_read),
    .read_index         (read_index),
    .read_bytes         (read_bytes),
    .read_packets       (read_packets),
    .read_copy          (lookup_copy),
    .live_read_enable   (live_read_enable),
    .live_read_row      (live_read_row),
    .live_read_bytes    (live_read_bytes),
    .live_read_packets  (live_read_packets),
    .live_write_enable  (live_write_enable),
    .live_write_row     (live_write_row),
    .live_write_bytes   (live_write_bytes),
    .live_write_packets (live_write_packets),
    .copy_write         (copy_write),
    .copy_index         (copy_index),
    .copy_bytes         (copy_bytes),
    .copy_packets       (copy_packets),
    .old_bytes          (old_bytes),
    .old_packets        (old_packets),
    .busy               (pipe_busy),
    .sweep_busy         (live_sweep_busy)
  );

  cse_live_mem u_live_mem (
    .clk           (pipe_clk),
    .read_enable   (live_read_enable),
    .read_row      (live_read_row),
    .read_bytes    (live_read_bytes),
    .read_packets  (live_read_packets),
    .write_enable  (live_write_enable),
    .write_row     (live_write_row),
    .write_bytes   (live_write_bytes),
    .write_packets (live_write_packets)
  );

  cse_shadow_mem u_shadow_mem (
    .clk          (zone_clk),
    .rst          (rst),
    .copy_write   (copy_write),
    .copy_index   (copy_index),
    .copy_bytes   (copy_bytes),
    .copy_packets (copy_packets),
    .scan_read    (shadow_read),
    .scan_index   (shadow_index),
    .read_bytes   (shadow_bytes),
    .read_packets (shadow_packets)
  );

  cse_scanner u_scanner (
    .clk            (zone_clk),
    .rst            (rst),
    .snap_start     (snap_start),
    .scan_request   (scan_request),
    .request_index  (request_index),
    .slot_bubble    (slot_bubble),
    .slot_read      (slot_read),
    .slot_add       (slot_add),
    .slot_write     (slot_write),
    .lookup_saved   (lookup_saved),
    .live_bytes     (old_bytes),
    .live_packets   (old_packets),
    .shadow_read    (shadow_read),
    .shadow_index   (shadow_index),
    .shadow_bytes   (shadow_bytes),
    .shadow_packets (shadow_packets),
    .scan_commit    (scan_commit),
    .scan_valid     (scan_valid),
    .scan_index     (scan_index),
    .scan_bytes     (scan_bytes),
    .scan_packets   (scan_packets),
    .scan_last      (scan_last)
  );

  cse_record_path u_record_path (
    .clk          (clk),
    .zone_clk     (zone_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .snap_start   (snap_start),
    .scan_commit  (scan_commit),
    .stage_room   (stage_room),
    .scan_valid   (scan_valid),
    .scan_index   (scan_index),
    .scan_bytes   (scan_bytes),
    .scan_packets (scan_packets),
    .scan_last    (scan_last),
    .sweep_busy   (record_sweep_busy),
    .zone_busy    (zone_busy),
    .snap_done    (snap_done),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last)
  );

  // Tie off the scan outputs until layout stitches the chains
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Check that every accepted update reaches the live write within 5 cycles
  // The pipeline keeps order, so the oldest accepted update must be the next live write outside the sweep.
  int unsigned accepted_count;
  int unsigned written_count;
  int unsigned cycle;
  logic [7:0]  accepted_index [16];
  int unsigned accepted_cycle [16];
  logic        update_write;

  assign update_write = ~live_sweep_busy & (|live_write_enable);

  // Hold the checks until the first reset, because gate-level runs start every register from any value
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  // Hold the check until the reset is known, because the reset tree powers up unknown
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_seen || rst !== 1'b0) begin
      accepted_count <= 0;
      written_count <= 0;
    end else begin
      if (update_write) begin
        update_in_order : assert (accepted_count != written_count
                                  && accepted_index[written_count % 16] == {live_write_row, live_write_enable[1]})
          else $error("live write without a matching accepted update");
        written_count <= written_count + 1;
      end
      if (upd_valid && upd_ready) begin
        accepted_index[accepted_count % 16] <= upd_index;
        accepted_cycle[accepted_count % 16] <= cycle;
        accepted_count <= accepted_count + 1;
      end
      update_latency : assert (accepted_count == written_count || update_write
                               || cycle - accepted_cycle[written_count % 16] < 5)
        else $error("accepted update not written to the live memory within 5 cycles");
    end
  end
`endif

endmodule
