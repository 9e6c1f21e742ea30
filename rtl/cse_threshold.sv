// Class thresholds and comparators

module cse_threshold #(
  parameter int THRESHOLD_CLASSES = cse_config_pkg::THRESHOLD_CLASSES
) (
  input  logic        clk,
  input  logic        zone_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        threshold_write,
  input  logic [3:0]  threshold_class,
  input  logic        threshold_kind,
  input  logic        threshold_half,
  input  logic        class_write,
  input  logic [7:0]  class_index,
  input  logic [31:0] write_data,
  output logic [31:0] threshold_read_data,
  output logic [3:0]  class_read_data,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  input  logic        delta_valid,
  input  logic [63:0] delta_bytes,
  input  logic [63:0] delta_packets,
  output logic [3:0]  record_class,
  output logic        record_pass
);

  localparam int CLASS_BITS = $clog2(THRESHOLD_CLASSES);
  localparam int MAP_GROUPS = 32;

  // One 32-bit word per class, kind and half, indexed by {kind, half}
  logic [31:0]           threshold_word [THRESHOLD_CLASSES][4];
  logic [CLASS_BITS-1:0] class_map [256];

  logic [THRESHOLD_CLASSES-1:0] byte_pass;
  logic [THRESHOLD_CLASSES-1:0] packet_pass;
  logic [THRESHOLD_CLASSES-1:0] class_select;
  logic                         pass;
  logic [CLASS_BITS-1:0]        class_q;

  if (THRESHOLD_CLASSES < 4 || THRESHOLD_CLASSES > 16) begin : g_bad_classes
    $error("THRESHOLD_CLASSES must be 4 to 16");
  end

  // Threshold words, each behind its own write-enabled gate
  for (genvar class_number = 0; class_number < THRESHOLD_CLASSES; class_number++) begin : g_class
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic        word_clk;
      logic        word_write;
      logic [31:0] word_q;

      assign word_write = threshold_write && (threshold_class == 4'(class_number)) && ({threshold_kind, threshold_half} == 2'(word));

      cse_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      // Reset to a threshold of 1: the low halves hold 1, the high halves 0
      always_ff @(posedge word_clk) begin
        if (rst)
          word_q <= (word % 2 == 0) ? 32'd1 : 32'd0;
        else
          word_q <= write_data;
      end

      assign threshold_word[class_number][word] = word_q;
    end
  end

  // Class map, eight entries behind each gate
  for (genvar group = 0; group < MAP_GROUPS; group++) begin : g_map
    logic                  group_clk;
    logic                  group_write;
    logic [CLASS_BITS-1:0] entry_q [8];

    assign group_write = class_write && (class_index[7:3] == 5'(group));

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write | rst),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      always_ff @(posedge group_clk) begin
        if (rst)
          entry_q[entry] <= '0;
        else if (class_index[2:0] == 3'(entry))
          entry_q[entry] <= write_data[CLASS_BITS-1:0];
      end

      assign class_map[group * 8 + entry] = entry_q[entry];
    end
  end

  // Read back for the configuration port
  always_comb begin
    threshold_read_data = '0;
    for (int class_number = 0; class_number < THRESHOLD_CLASSES; class_number++) begin
      if (threshold_class == 4'(class_number))
        threshold_read_data = threshold_word[class_number][{threshold_kind, threshold_half}];
    end
  end

  assign class_read_data = 4'(class_map[class_index]);

  // Look up the class while the delta is computed
  always_ff @(posedge zone_clk) begin
    if (rst)
      class_q <= '0;
    else if (lookup_valid)
      class_q <= class_map[lookup_index];
  end

  assign record_class = 4'(class_q);

  // Compare against every class at once, then select
  always_comb begin
    for (int class_number = 0; class_number < THRESHOLD_CLASSES; class_number++) begin
      byte_pass[class_number] = delta_bytes >= {threshold_word[class_number][1], threshold_word[class_number][0]};
      packet_pass[class_number] = delta_packets >= {threshold_word[class_number][3], threshold_word[class_number][2]};
      class_select[class_number] = class_q == CLASS_BITS'(class_number);
    end
  end

  assign pass = |(class_select & (byte_pass | packet_pass));

  always_ff @(posedge zone_clk) begin
    if (rst)
      record_pass <= 1'b0;
    else if (delta_valid)
      record_pass <= pass;
  end

endmodule
