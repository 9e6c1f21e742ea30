// Shadow memory

module cse_shadow_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        copy_write,
  input  logic [7:0]  copy_index,
  input  logic [63:0] copy_bytes,
  input  logic [63:0] copy_packets,
  input  logic        scan_read,
  input  logic [7:0]  scan_index,
  output logic [63:0] read_bytes,
  output logic [63:0] read_packets
);

  cse_ram_256x128 u_ram (
    .clk        (clk),
    .enable     (copy_write | scan_read),
    .write      (copy_write),
    .address    (copy_write ? copy_index : scan_index),
    .write_data ({copy_bytes, copy_packets}),
    .read_data  ({read_bytes, read_packets})
  );

`ifndef SYNTHESIS
  // Hold the checks until the first reset, because gate-level runs start every register from any value
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  // The slot schedule keeps copies out of the scanner's read cycle, so the single port never sees two requests.
  shadow_one_access : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                                       !(copy_write && scan_read))
    else $error("shadow copy and scan read in one cycle");
`endif

endmodule
