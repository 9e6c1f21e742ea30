// Snapshot and register access broadcast

module cse_snap_bcast (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            snap,
  input  logic            access_valid,
  input  logic [7:0]      access_slices,
  input  logic            access_write,
  input  logic [9:0]      access_addr,
  input  logic [31:0]     access_wdata,
  output logic [7:0]      slice_snap_start,
  output logic [7:0]      slice_cfg_valid,
  output logic [7:0]      slice_cfg_write,
  output logic [7:0][9:0] slice_cfg_addr,
  output logic [7:0][31:0] slice_cfg_wdata,
  input  logic [7:0]      slice_snap_done,
  input  logic [7:0]      slice_sweep_busy,
  input  logic [7:0]      slice_cfg_rvalid,
  input  logic [7:0][31:0] slice_cfg_rdata,
  output logic [7:0]      snap_done,
  output logic            sweeps_done,
  output logic            read_valid,
  output logic [31:0]     read_data
);

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;

  // West stage
  logic        west_snap_q;
  logic [7:0]  west_valid_q;
  logic        west_write_q;
  logic [9:0]  west_addr_q;
  logic [31:0] west_wdata_q;
  logic        west_clk;

  // Column stage
  logic [COLUMNS-1:0]       column_snap;
  logic [COLUMNS-1:0][1:0]  column_valid;
  logic [COLUMNS-1:0]       column_write;
  logic [COLUMNS-1:0][9:0]  column_addr;
  logic [COLUMNS-1:0][31:0] column_wdata;

  // Slice boundary, inbound
  logic [SLICES-1:0]        done;
  logic [SLICES-1:0]        busy;
  logic [SLICES-1:0]        rvalid;
  logic [SLICES-1:0][31:0]  rdata;

  // Read data gathered per column and at the west end
  logic [COLUMNS-1:0]       column_rvalid;
  logic [COLUMNS-1:0][31:0] column_rdata;
  logic                     read_valid_q;
  logic [31:0]              read_data_q;
  logic [31:0]              read_data_or;
  logic                     read_clk;

  // Register the request at the west end
  always_ff @(posedge clk) begin
    if (rst) begin
      west_snap_q <= 1'b0;
      west_valid_q <= '0;
    end else begin
      west_snap_q <= snap;
      west_valid_q <= access_valid ? access_slices : 8'b0;
    end
  end

  cse_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_write_q <= access_write;
    west_addr_q <= access_addr;
    west_wdata_q <= access_wdata;
  end

  // Fan out to one register set per column, then one beside each slice
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic        snap_q;
    logic [1:0]  valid_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;
    logic        column_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        snap_q <= 1'b0;
        valid_q <= 2'b0;
      end else begin
        snap_q <= west_snap_q;
        valid_q <= {west_valid_q[c + COLUMNS], west_valid_q[c]};
      end
    end

    cse_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (west_valid_q[c] || west_valid_q[c + COLUMNS]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      write_q <= west_write_q;
      addr_q <= west_addr_q;
      wdata_q <= west_wdata_q;
    end

    assign column_snap[c] = snap_q;
    assign column_valid[c] = valid_q;
    assign column_write[c] = write_q;
    assign column_addr[c] = addr_q;
    assign column_wdata[c] = wdata_q;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int COLUMN = k % COLUMNS;
    localparam int ROW = k / COLUMNS;

    logic        snap_start_q;
    logic        cfg_valid_q;
    logic        cfg_write_q;
    logic [9:0]  cfg_addr_q;
    logic [31:0] cfg_wdata_q;
    logic        done_q;
    logic        busy_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic        slice_clk;
    logic        rdata_clk;

    // Outbound boundary registers
    always_ff @(posedge clk) begin
      if (rst) begin
        snap_start_q <= 1'b0;
        cfg_valid_q <= 1'b0;
      end else begin
        snap_start_q <= column_snap[COLUMN];
        cfg_valid_q <= column_valid[COLUMN][ROW];
      end
    end

    cse_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (column_valid[COLUMN][ROW]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      cfg_write_q <= column_write[COLUMN];
      cfg_addr_q <= column_addr[COLUMN];
      cfg_wdata_q <= column_wdata[COLUMN];
    end

    // Inbound boundary registers; a slice counts as sweeping until the top's reset is over
    always_ff @(posedge clk) begin
      if (rst) begin
        done_q <= 1'b0;
        busy_q <= 1'b1;
        rvalid_q <= 1'b0;
      end else begin
        done_q <= slice_snap_done[k];
        busy_q <= slice_sweep_busy[k];
        rvalid_q <= slice_cfg_rvalid[k];
      end
    end

    cse_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (slice_cfg_rvalid[k]),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_q <= slice_cfg_rdata[k];
    end

    assign slice_snap_start[k] = snap_start_q;
    assign slice_cfg_valid[k] = cfg_valid_q;
    assign slice_cfg_write[k] = cfg_write_q;
    assign slice_cfg_addr[k] = cfg_addr_q;
    assign slice_cfg_wdata[k] = cfg_wdata_q;
    assign done[k] = done_q;
    assign busy[k] = busy_q;
    assign rvalid[k] = rvalid_q;
    assign rdata[k] = rvalid_q ? rdata_q : 32'b0;
  end

  // Gather read data; one read is outstanding at a time, so an OR of the valid words is enough
  for (genvar c = 0; c < COLUMNS; c++) begin : g_gather
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic        column_rdata_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        rvalid_q <= 1'b0;
      end else begin
        rvalid_q <= rvalid[c] || rvalid[c + COLUMNS];
      end
    end

    cse_clock_gate u_column_rdata_gate (
      .clk         (clk),
      .enable      (rvalid[c] || rvalid[c + COLUMNS]),
      .test_enable (scan_en),
      .gated_clk   (column_rdata_clk)
    );

    always_ff @(posedge column_rdata_clk) begin
      rdata_q <= rdata[c] | rdata[c + COLUMNS];
    end

    assign column_rvalid[c] = rvalid_q;
    assign column_rdata[c] = rvalid_q ? rdata_q : 32'b0;
  end

  always_comb begin
    read_data_or = 32'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      read_data_or = read_data_or | column_rdata[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |column_rvalid;
    end
  end

  cse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|column_rvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_data_or;
  end

  assign snap_done = done;
  assign sweeps_done = !(|busy);
  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
