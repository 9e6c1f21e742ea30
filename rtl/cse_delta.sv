// Last-exported bank and delta

module cse_delta (
  input  logic        clk,
  input  logic        rst,

  input  logic        scan_valid,
  input  logic [7:0]  scan_index,
  input  logic [63:0] scan_bytes,
  input  logic [63:0] scan_packets,
  input  logic        scan_last,

  input  logic        export_write,
  output logic        sweep_busy,
  output logic        busy,

  output logic        frozen_valid,
  output logic [7:0]  record_index,
  output logic        record_last,
  output logic        delta_valid,
  output logic [63:0] delta_bytes,
  output logic [63:0] delta_packets
);

  logic [7:0]   sweep_row;
  logic         fetch_pending;
  logic         fetch_request;
  logic         fetch_issue;
  logic         fetch_capture;
  logic [63:0]  frozen_bytes;
  logic [63:0]  frozen_packets;
  logic [63:0]  last_bytes;
  logic [63:0]  last_packets;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // Sweep zeros over all 256 rows after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255)
        sweep_busy <= 1'b0;
    end
  end

  // Fetch the next counter's row as soon as the current one is captured, and register it on the
  // following cycle. It is then ready long before the next scan_valid, so the subtract never waits
  // for the macro.
  assign fetch_request = fetch_pending | frozen_valid;
  assign fetch_issue = fetch_request & !sweep_busy & !export_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_capture <= 1'b0;
    end else begin
      fetch_pending <= (sweep_busy && sweep_row == 8'd255) || (fetch_request && !fetch_issue);
      fetch_capture <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_capture) begin
      last_bytes <= ram_read_data[127:64];
      last_packets <= ram_read_data[63:0];
    end
  end

  // Share the single port: sweep, then export write, then fetch
  always_comb begin
    ram_enable = !rst && (sweep_busy || export_write || fetch_issue);
    ram_write = sweep_busy || export_write;
    ram_address = record_index + 8'd1;
    ram_write_data = '0;
    if (sweep_busy) begin
      ram_address = sweep_row;
    end else if (export_write) begin
      ram_address = record_index;
      ram_write_data = {frozen_bytes, frozen_packets};
    end
  end

  cse_ram_256x128 u_last_exported (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Capture the frozen value
  always_ff @(posedge clk) begin
    if (rst) begin
      frozen_valid <= 1'b0;
      record_index <= 8'd255;
      record_last <= 1'b0;
    end else begin
      frozen_valid <= scan_valid;
      if (scan_valid) begin
        record_index <= scan_index;
        record_last <= scan_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      frozen_bytes <= scan_bytes;
      frozen_packets <= scan_packets;
    end
  end

  // Subtract modulo 2^64
  always_ff @(posedge clk) begin
    if (rst)
      delta_valid <= 1'b0;
    else
      delta_valid <= frozen_valid;
  end

  always_ff @(posedge clk) begin
    if (frozen_valid) begin
      delta_bytes <= frozen_bytes - last_bytes;
      delta_packets <= frozen_packets - last_packets;
    end
  end

  assign busy = sweep_busy | fetch_pending | fetch_capture | frozen_valid | delta_valid;

`ifndef SYNTHESIS
  // Check only after the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // Check the scanner's order and spacing against the fetch
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && scan_valid) begin
      assert (!sweep_busy)
        else $error("scan_valid during the last-exported sweep");
      assert (!fetch_request && !fetch_capture)
        else $error("scan_valid before the last-exported row was fetched");
      assert (scan_index == record_index + 8'd1)
        else $error("scan_index %0d out of order", scan_index);
    end
    if (reset_seen && !rst && export_write)
      assert (!sweep_busy)
        else $error("export write during the sweep");
  end
`endif

endmodule
