// Skiddaw-CSE four-slice top level

module cse_top4 #(
  parameter int THRESHOLD_CLASSES = cse_config_pkg::THRESHOLD_CLASSES
) (
  input  logic         clk,
  input  logic         clk_export,
  input  logic         rst_n,
  input  logic         rst_export_n,
  input  logic         upd0_valid,
  output logic         upd0_ready,
  input  logic [7:0]   upd0_index,
  input  logic [23:0]  upd0_bytes,
  input  logic [7:0]   upd0_packets,
  input  logic         upd1_valid,
  output logic         upd1_ready,
  input  logic [7:0]   upd1_index,
  input  logic [23:0]  upd1_bytes,
  input  logic [7:0]   upd1_packets,
  input  logic         upd2_valid,
  output logic         upd2_ready,
  input  logic [7:0]   upd2_index,
  input  logic [23:0]  upd2_bytes,
  input  logic [7:0]   upd2_packets,
  input  logic         upd3_valid,
  output logic         upd3_ready,
  input  logic [7:0]   upd3_index,
  input  logic [23:0]  upd3_bytes,
  input  logic [7:0]   upd3_packets,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [127:0] exp_data,
  output logic         exp_first,
  output logic         exp_last,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int SLICES = 4;
  localparam int COLUMNS = 2;

  // Resets
  logic                     core_rst;
  logic [4:0]               core_rst_hold_q;
  logic                     logic_rst_q;
  logic [COLUMNS-1:0]       column_rst;
  logic [SLICES-1:0]        slice_rst_n;
  logic                     export_rst;

  // Slice boundary
  logic [SLICES-1:0]        slice_snap_start;
  logic [SLICES-1:0]        slice_snap_done;
  logic [SLICES-1:0]        slice_sweep_busy;
  logic [SLICES-1:0]        slice_cfg_valid;
  logic [SLICES-1:0]        slice_cfg_write;
  logic [SLICES-1:0][9:0]   slice_cfg_addr;
  logic [SLICES-1:0][31:0]  slice_cfg_wdata;
  logic [SLICES-1:0]        slice_cfg_rvalid;
  logic [SLICES-1:0][31:0]  slice_cfg_rdata;
  logic [SLICES-1:0]        slice_drain_valid;
  logic [SLICES-1:0]        slice_drain_ready;
  logic [SLICES-1:0][127:0] slice_drain_data;
  logic [SLICES-1:0]        slice_drain_last;

  // Configuration
  logic                     snap;
  logic                     access_valid;
  logic [SLICES-1:0]        access_slices;
  logic                     access_write;
  logic [9:0]               access_addr;
  logic [31:0]              access_wdata;
  logic                     job_valid;
  logic [1:0]               job_kind;
  logic [31:0]              job_word;
  logic                     job_done;
  logic                     done_accepted;
  logic                     busy;
  logic                     command_expected;
  logic [15:0]              snap_number;
  logic [SLICES-1:0]        snap_done;
  logic                     sweeps_done;
  logic                     read_valid;
  logic [31:0]              read_data;

  // Merge chain, index c is the output of node c
  logic [COLUMNS:0]         chain_valid;
  logic [COLUMNS:0][127:0]  chain_data;
  logic [COLUMNS:0]         chain_last;
  logic [COLUMNS:0]         chain_ready;

  // Framing and export
  logic                     framed_valid;
  logic [129:0]             framed_word;
  logic                     fifo_write_ready;
  logic                     fifo_write_open;
  logic                     fifo_read_valid;
  logic [129:0]             fifo_read_word;
  logic                     fifo_read_pop;
  logic                     fifo_read_stop;

  // Synchronize both resets
  cse_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst      (core_rst)
  );

  cse_reset_sync u_export_reset_sync (
    .clk      (clk_export),
    .rst_in_n (rst_export_n),
    .rst      (export_rst)
  );

  // Reset the top's logic one cycle after its ports stop, and hold it until every slice has reset,
  // so nothing that a slice sent before its own reset is taken afterwards.
  always_ff @(posedge clk) begin
    core_rst_hold_q <= {core_rst_hold_q[3:0], core_rst};
    logic_rst_q <= core_rst || (|core_rst_hold_q);
  end

  // Reset tree to the slices, two stages after the synchronizer for every slice
  for (genvar c = 0; c < COLUMNS; c++) begin : g_reset_column
    logic rst_q;

    always_ff @(posedge clk) begin
      rst_q <= core_rst;
    end

    assign column_rst[c] = rst_q;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_reset_slice
    logic rst_n_q;

    always_ff @(posedge clk) begin
      rst_n_q <= !column_rst[k % COLUMNS];
    end

    assign slice_rst_n[k] = rst_n_q;
  end

  // Slices: 0 and 1 north row west to east, 2 and 3 south row
  cse_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .upd_valid   (upd0_valid),
    .upd_ready   (upd0_ready),
    .upd_index   (upd0_index),
    .upd_bytes   (upd0_bytes),
    .upd_packets (upd0_packets),
    .snap_start  (slice_snap_start[0]),
    .snap_done   (slice_snap_done[0]),
    .sweep_busy  (slice_sweep_busy[0]),
    .cfg_valid   (slice_cfg_valid[0]),
    .cfg_write   (slice_cfg_write[0]),
    .cfg_addr    (slice_cfg_addr[0]),
    .cfg_wdata   (slice_cfg_wdata[0]),
    .cfg_rvalid  (slice_cfg_rvalid[0]),
    .cfg_rdata   (slice_cfg_rdata[0]),
    .drain_valid (slice_drain_valid[0]),
    .drain_ready (slice_drain_ready[0]),
    .drain_data  (slice_drain_data[0]),
    .drain_last  (slice_drain_last[0])
  );

  cse_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .upd_valid   (upd1_valid),
    .upd_ready   (upd1_ready),
    .upd_index   (upd1_index),
    .upd_bytes   (upd1_bytes),
    .upd_packets (upd1_packets),
    .snap_start  (slice_snap_start[1]),
    .snap_done   (slice_snap_done[1]),
    .sweep_busy  (slice_sweep_busy[1]),
    .cfg_valid   (slice_cfg_valid[1]),
    .cfg_write   (slice_cfg_write[1]),
    .cfg_addr    (slice_cfg_addr[1]),
    .cfg_wdata   (slice_cfg_wdata[1]),
    .cfg_rvalid  (slice_cfg_rvalid[1]),
    .cfg_rdata   (slice_cfg_rdata[1]),
    .drain_valid (slice_drain_valid[1]),
    .drain_ready (slice_drain_ready[1]),
    .drain_data  (slice_drain_data[1]),
    .drain_last  (slice_drain_last[1])
  );

  cse_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .upd_valid   (upd2_valid),
    .upd_ready   (upd2_ready),
    .upd_index   (upd2_index),
    .upd_bytes   (upd2_bytes),
    .upd_packets (upd2_packets),
    .snap_start  (slice_snap_start[2]),
    .snap_done   (slice_snap_done[2]),
    .sweep_busy  (slice_sweep_busy[2]),
    .cfg_valid   (slice_cfg_valid[2]),
    .cfg_write   (slice_cfg_write[2]),
    .cfg_addr    (slice_cfg_addr[2]),
    .cfg_wdata   (slice_cfg_wdata[2]),
    .cfg_rvalid  (slice_cfg_rvalid[2]),
    .cfg_rdata   (slice_cfg_rdata[2]),
    .drain_valid (slice_drain_valid[2]),
    .drain_ready (slice_drain_ready[2]),
    .drain_data  (slice_drain_data[2]),
    .drain_last  (slice_drain_last[2])
  );

  cse_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .upd_valid   (upd3_valid),
    .upd_ready   (upd3_ready),
    .upd_index   (upd3_index),
    .upd_bytes   (upd3_bytes),
    .upd_packets (upd3_packets),
    .snap_start  (slice_snap_start[3]),
    .snap_done   (slice_snap_done[3]),
    .sweep_busy  (slice_sweep_busy[3]),
    .cfg_valid   (slice_cfg_valid[3]),
    .cfg_write   (slice_cfg_write[3]),
    .cfg_addr    (slice_cfg_addr[3]),
    .cfg_wdata   (slice_cfg_wdata[3]),
    .cfg_rvalid  (slice_cfg_rvalid[3]),
    .cfg_rdata   (slice_cfg_rdata[3]),
    .drain_valid (slice_drain_valid[3]),
    .drain_ready (slice_drain_ready[3]),
    .drain_data  (slice_drain_data[3]),
    .drain_last  (slice_drain_last[3])
  );

  // Stitch the top's chains in layout
  logic scan_unused;

  assign scan_out[19:16] = 4'b0;
  assign scan_unused = ^scan_in[19:16];

  // Configuration packets
  cse_cfg_rx #(
    .THRESHOLD_CLASSES (THRESHOLD_CLASSES),
    .SLICES            (SLICES)
  ) u_cfg_rx (
    .clk              (clk),
    .stop             (core_rst),
    .rst              (logic_rst_q),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .sweeps_done      (sweeps_done),
    .snap             (snap),
    .access_valid     (access_valid),
    .access_slices    (access_slices),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_word         (job_word),
    .job_done         (job_done),
    .done_accepted    (done_accepted),
    .busy             (busy),
    .command_expected (command_expected),
    .snap_number      (snap_number)
  );

  cse_cfg_tx #(
    .SLICES (SLICES)
  ) u_cfg_tx (
    .clk           (clk),
    .stop          (core_rst),
    .rst           (logic_rst_q),
    .scan_en       (scan_en),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .job_valid     (job_valid),
    .job_kind      (job_kind),
    .job_word      (job_word),
    .job_done      (job_done),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .snap          (snap),
    .snap_number   (snap_number),
    .snap_done     (snap_done),
    .busy          (busy),
    .done_accepted (done_accepted)
  );

  cse_snap_bcast #(
    .SLICES (SLICES)
  ) u_snap_bcast (
    .clk              (clk),
    .rst              (logic_rst_q),
    .scan_en          (scan_en),
    .snap             (snap),
    .access_valid     (access_valid),
    .access_slices    (access_slices),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .slice_snap_start (slice_snap_start),
    .slice_cfg_valid  (slice_cfg_valid),
    .slice_cfg_write  (slice_cfg_write),
    .slice_cfg_addr   (slice_cfg_addr),
    .slice_cfg_wdata  (slice_cfg_wdata),
    .slice_snap_done  (slice_snap_done),
    .slice_sweep_busy (slice_sweep_busy),
    .slice_cfg_rvalid (slice_cfg_rvalid),
    .slice_cfg_rdata  (slice_cfg_rdata),
    .snap_done        (snap_done),
    .sweeps_done      (sweeps_done),
    .read_valid       (read_valid),
    .read_data        (read_data)
  );

  // Merge chain along the spine, node 0 at the west end
  logic chain_ready_unused;

  assign chain_valid[COLUMNS] = 1'b0;
  assign chain_data[COLUMNS] = '0;
  assign chain_last[COLUMNS] = 1'b0;
  assign chain_ready_unused = chain_ready[COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_merge
    cse_merge_node #(
      .NORTH_SLICE (4'(c)),
      .SOUTH_SLICE (4'(c + COLUMNS)),
      .HAS_EAST    (c < COLUMNS - 1)
    ) u_merge_node (
      .clk         (clk),
      .stop        (core_rst),
      .rst         (logic_rst_q),
      .scan_en     (scan_en),
      .north_valid (slice_drain_valid[c]),
      .north_data  (slice_drain_data[c]),
      .north_last  (slice_drain_last[c]),
      .north_ready (slice_drain_ready[c]),
      .south_valid (slice_drain_valid[c + COLUMNS]),
      .south_data  (slice_drain_data[c + COLUMNS]),
      .south_last  (slice_drain_last[c + COLUMNS]),
      .south_ready (slice_drain_ready[c + COLUMNS]),
      .east_valid  (chain_valid[c + 1]),
      .east_data   (chain_data[c + 1]),
      .east_last   (chain_last[c + 1]),
      .east_ready  (chain_ready[c + 1]),
      .west_valid  (chain_valid[c]),
      .west_data   (chain_data[c]),
      .west_last   (chain_last[c]),
      .west_ready  (chain_ready[c])
    );
  end

  // Framing, export FIFO and port
  cse_framer u_framer (
    .clk       (clk),
    .rst       (logic_rst_q),
    .scan_en   (scan_en),
    .in_valid  (chain_valid[0]),
    .in_data   (chain_data[0]),
    .in_last   (chain_last[0]),
    .in_ready  (chain_ready[0]),
    .out_valid (framed_valid),
    .out_word  (framed_word),
    .out_ready (fifo_write_ready),
    .out_open  (fifo_write_open)
  );

  cse_export_fifo u_export_fifo (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .write_valid (framed_valid),
    .write_word  (framed_word),
    .write_ready (fifo_write_ready),
    .write_open  (fifo_write_open),
    .clk_export  (clk_export),
    .export_rst  (export_rst),
    .read_valid  (fifo_read_valid),
    .read_word   (fifo_read_word),
    .read_pop    (fifo_read_pop),
    .read_stop   (fifo_read_stop)
  );

  cse_export_port u_export_port (
    .clk_export (clk_export),
    .export_rst (export_rst),
    .scan_en    (scan_en),
    .stop       (fifo_read_stop),
    .head_valid (fifo_read_valid),
    .head_word  (fifo_read_word),
    .head_pop   (fifo_read_pop),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_data   (exp_data),
    .exp_first  (exp_first),
    .exp_last   (exp_last)
  );

`ifndef SYNTHESIS
  // Check that snap_start reaches every slice together, three edges after the accepting edge
  // The check waits for the first reset, because the broadcast registers start from any state.
  logic [3:0] snapshot_history_q;
  logic       reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (logic_rst_q)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (logic_rst_q) begin
      snapshot_history_q <= 4'b0;
    end else begin
      snapshot_history_q <= {snapshot_history_q[2:0],
                             cfg_in_valid && cfg_in_ready && cfg_in_data[31:28] == 4'h5 && command_expected && !busy};
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !logic_rst_q) begin
      snap_start_together : assert (slice_snap_start == '0 || slice_snap_start == '1)
        else $error("cse_top4: snap_start differs between slices (%b)", slice_snap_start);
      snap_start_on_time : assert (slice_snap_start[0] == snapshot_history_q[3])
        else $error("cse_top4: snap_start is not three edges after the SNAPSHOT was accepted");
    end
  end
`endif

endmodule
