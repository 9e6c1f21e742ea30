// Live counter memories

module cse_live_mem (
  input  logic            clk,
  input  logic [1:0]      read_enable,
  input  logic [6:0]      read_row,
  output logic [1:0][63:0] read_bytes,
  output logic [1:0][63:0] read_packets,
  input  logic [1:0]      write_enable,
  input  logic [6:0]      write_row,
  input  logic [63:0]     write_bytes,
  input  logic [63:0]     write_packets
);

  // One bytes and one packets register file for each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    cse_rf_128x64 u_bytes (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_row),
      .read_data     (read_bytes[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_row),
      .write_data    (write_bytes)
    );

    cse_rf_128x64 u_packets (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_row),
      .read_data     (read_packets[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_row),
      .write_data    (write_packets)
    );
  end

endmodule
