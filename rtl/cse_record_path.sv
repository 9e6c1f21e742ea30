// Slice record path

module cse_record_path #(
  parameter int THRESHOLD_CLASSES = cse_config_pkg::THRESHOLD_CLASSES
) (
  input  logic         clk,
  input  logic         zone_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         snap_start,
  input  logic         scan_commit,
  output logic         stage_room,
  input  logic         scan_valid,
  input  logic [7:0]   scan_index,
  input  logic [63:0]  scan_bytes,
  input  logic [63:0]  scan_packets,
  input  logic         scan_last,
  output logic         sweep_busy,
  output logic         zone_busy,
  output logic         snap_done,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  // configuration
  logic        threshold_write;
  logic [3:0]  threshold_class;
  logic        threshold_kind;
  logic        threshold_half;
  logic        class_write;
  logic [7:0]  class_index;
  logic [31:0] write_data;
  logic [31:0] threshold_read_data;
  logic [3:0]  class_read_data;

  // delta and threshold
  logic        frozen_valid;
  logic [7:0]  record_index;
  logic        record_last;
  logic        delta_valid;
  logic [63:0] delta_bytes;
  logic [63:0] delta_packets;
  logic [3:0]  record_class;
  logic        record_pass;
  logic        delta_busy;

  // packer
  logic         record_done;
  logic         record_stored;
  logic         row_opened;
  logic         write_slot;
  logic         row_write;
  logic [255:0] row_data;
  logic         frame_close;
  logic [4:0]   frame_records;
  logic [4:0]   frame_beats;
  logic [3:0]   record_format;
  logic         packer_busy;
  logic         staging_busy;

  cse_slice_cfg #(
    .THRESHOLD_CLASSES (THRESHOLD_CLASSES)
  ) u_cfg (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .threshold_write     (threshold_write),
    .threshold_class     (threshold_class),
    .threshold_kind      (threshold_kind),
    .threshold_half      (threshold_half),
    .class_write         (class_write),
    .class_index         (class_index),
    .write_data          (write_data),
    .threshold_read_data (threshold_read_data),
    .class_read_data     (class_read_data)
  );

  cse_delta u_delta (
    .clk           (zone_clk),
    .rst           (rst),
    .scan_valid    (scan_valid),
    .scan_index    (scan_index),
    .scan_bytes    (scan_bytes),
    .scan_packets  (scan_packets),
    .scan_last     (scan_last),
    .export_write  (record_stored),
    .sweep_busy    (sweep_busy),
    .busy          (delta_busy),
    .frozen_valid  (frozen_valid),
    .record_index  (record_index),
    .record_last   (record_last),
    .delta_valid   (delta_valid),
    .delta_bytes   (delta_bytes),
    .delta_packets (delta_packets)
  );

  cse_threshold #(
    .THRESHOLD_CLASSES (THRESHOLD_CLASSES)
  ) u_threshold (
    .clk                 (clk),
    .zone_clk            (zone_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .threshold_write     (threshold_write),
    .threshold_class     (threshold_class),
    .threshold_kind      (threshold_kind),
    .threshold_half      (threshold_half),
    .class_write         (class_write),
    .class_index         (class_index),
    .write_data          (write_data),
    .threshold_read_data (threshold_read_data),
    .class_read_data     (class_read_data),
    .lookup_valid        (frozen_valid),
    .lookup_index        (record_index),
    .delta_valid         (delta_valid),
    .delta_bytes         (delta_bytes),
    .delta_packets       (delta_packets),
    .record_class        (record_class),
    .record_pass         (record_pass)
  );

  cse_packer u_packer (
    .clk           (zone_clk),
    .rst           (rst),
    .record_valid  (delta_valid),
    .record_index  (record_index),
    .record_class  (record_class),
    .delta_bytes   (delta_bytes),
    .delta_packets (delta_packets),
    .record_last   (record_last),
    .record_pass   (record_pass),
    .record_done   (record_done),
    .record_stored (record_stored),
    .row_opened    (row_opened),
    .write_slot    (write_slot),
    .row_write     (row_write),
    .row_data      (row_data),
    .frame_close   (frame_close),
    .frame_records (frame_records),
    .frame_beats   (frame_beats),
    .record_format (record_format),
    .busy          (packer_busy)
  );

  cse_staging u_staging (
    .clk           (clk),
    .zone_clk      (zone_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .snap_start    (snap_start),
    .scan_commit   (scan_commit),
    .stage_room    (stage_room),
    .record_done   (record_done),
    .row_opened    (row_opened),
    .write_slot    (write_slot),
    .row_write     (row_write),
    .row_data      (row_data),
    .frame_close   (frame_close),
    .frame_records (frame_records),
    .frame_beats   (frame_beats),
    .record_format (record_format),
    .busy          (staging_busy),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last)
  );

  // Signal the end of the snapshot once its last counter is resolved
  always_ff @(posedge zone_clk) begin
    if (rst) begin
      snap_done <= 1'b0;
      zone_busy <= 1'b1;
    end else begin
      snap_done <= record_done && record_last;
      zone_busy <= delta_busy | packer_busy | staging_busy | snap_done;
    end
  end

`ifndef SYNTHESIS
  // Check the spacing of scanner results, which the pipeline registers rely on
  logic       reset_seen;
  logic [1:0] valid_gap;

  initial reset_seen = 1'b0;

  always_ff @(posedge zone_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      valid_gap <= 2'd3;
    end else begin
      if (reset_seen && scan_valid)
        assert (valid_gap == 2'd3)
          else $error("scan_valid closer than 4 cycles to the one before");
      valid_gap <= scan_valid ? 2'd0 : (valid_gap == 2'd3 ? 2'd3 : valid_gap + 2'd1);
    end
  end
`endif

endmodule
