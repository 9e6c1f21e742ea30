// Slice register access

module cse_slice_cfg #(
  parameter int THRESHOLD_CLASSES = cse_config_pkg::THRESHOLD_CLASSES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        threshold_write,
  output logic [3:0]  threshold_class,
  output logic        threshold_kind,
  output logic        threshold_half,
  output logic        class_write,
  output logic [7:0]  class_index,
  output logic [31:0] write_data,
  input  logic [31:0] threshold_read_data,
  input  logic [3:0]  class_read_data
);

  logic        access_clk;
  logic        access_enable;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic        threshold_hit;
  logic        class_hit;
  logic        read_access;
  logic [31:0] read_data;

  // Clock the access pipeline only around an access
  assign access_enable = cfg_valid | access_valid | cfg_rvalid | rst;

  cse_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Register the access
  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      write_data <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // Decode the address
  assign threshold_hit = !access_addr[9] && (access_addr[8:6] == 3'd0) && (32'(access_addr[5:2]) < THRESHOLD_CLASSES);
  assign class_hit = access_addr[9] && !access_addr[8];

  assign threshold_class = access_addr[5:2];
  assign threshold_kind = access_addr[1];
  assign threshold_half = access_addr[0];
  assign class_index = access_addr[7:0];

  assign threshold_write = access_valid && access_write && threshold_hit;
  assign class_write = access_valid && access_write && class_hit;

  // Select the read data
  assign read_access = access_valid && !access_write;

  always_comb begin
    read_data = '0;
    if (threshold_hit)
      read_data = threshold_read_data;
    else if (class_hit)
      read_data = {28'd0, class_read_data};
  end

  // Return it two cycles after the access
  always_ff @(posedge access_clk) begin
    if (rst)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= read_access;
  end

  always_ff @(posedge access_clk) begin
    cfg_rdata <= read_access ? read_data : '0;
  end

endmodule
