// Frame CRC-32

module cse_crc32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         term_load,
  input  logic [127:0] beat_data,
  input  logic         state_load,
  input  logic         state_init,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] SEED = 32'hFFFFFFFF;

  // Run the reflected CRC bit by bit over one beat, byte 127:120 first and each byte from its low bit.
  // The step is linear, so the state part and the data part can be computed in separate cycles.
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < 128; i++) begin
      feedback = value[0] ^ data[120 - 8 * (i / 8) + (i % 8)];
      value = value >> 1;
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  // Spell the step out as one mask per output bit, so that synthesis builds a flat XOR tree for each bit
  // rather than the chain of the serial form.
  function automatic logic [31:0][127:0] data_masks();
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'b0, 128'b1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'b1 << j, 128'b0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][127:0] DATA_MASKS = data_masks();
  localparam logic [31:0][31:0] STATE_MASKS = state_masks();
  localparam logic [31:0] SEED_ADVANCED = advance(SEED, 128'b0);

  logic        term_clk;
  logic        state_clk;
  logic [31:0] term_q;
  logic [31:0] state_q;
  logic [31:0] state_advanced;
  logic [31:0] data_term;
  logic [31:0] state_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(beat_data & DATA_MASKS[i]);
      state_term[i] = ^(state_q & STATE_MASKS[i]);
    end
  end

  // Data term, one cycle ahead of the state
  cse_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_q <= data_term;
  end

  // State update, seeded at each header
  cse_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  assign state_advanced = state_init ? SEED_ADVANCED : state_term;

  always_ff @(posedge state_clk) begin
    state_q <= state_advanced ^ term_q;
  end

  assign crc = ~state_q;

endmodule
