// Merge node on the spine

module cse_merge_node #(
  parameter logic [3:0] NORTH_SLICE = 4'd0,
  parameter logic [3:0] SOUTH_SLICE = 4'd4,
  parameter bit         HAS_EAST = 1'b1
) (
  input  logic         clk,
  input  logic         stop,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         north_valid,
  input  logic [127:0] north_data,
  input  logic         north_last,
  output logic         north_ready,
  input  logic         south_valid,
  input  logic [127:0] south_data,
  input  logic         south_last,
  output logic         south_ready,
  input  logic         east_valid,
  input  logic [127:0] east_data,
  input  logic         east_last,
  output logic         east_ready,
  output logic         west_valid,
  output logic [127:0] west_data,
  output logic         west_last,
  input  logic         west_ready
);

  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST = 2;
  localparam int SOURCES = 3;
  localparam int SLOTS = 4;

  // Add an empty fourth slot so that every 2-bit index stays in range
  logic [SLOTS-1:0]   in_valid;
  logic [127:0]       in_data [SLOTS];
  logic [SLOTS-1:0]   in_last;
  logic [SLOTS-1:0]   in_ready;

  logic [SLOTS-1:0]   head_valid;
  logic [127:0]       head_data [SLOTS];
  logic [SLOTS-1:0]   head_last;
  logic [SLOTS-1:0]   pop;

  logic               in_frame_q;
  logic [1:0]         select_q;
  logic [1:0]         last_grant_q;
  logic [SLOTS-1:0]   waiting;
  logic [1:0]         next_grant;
  logic [1:0]         pick_q;
  logic               pick_valid_q;
  logic [1:0]         grant;
  logic               have;
  logic               out_free;
  logic               move;
  logic [127:0]       grant_data;
  logic               out_clk;

  assign in_valid = {1'b0, east_valid && HAS_EAST, south_valid, north_valid};
  assign in_data[NORTH] = north_data;
  assign in_data[SOUTH] = south_data;
  assign in_data[EAST] = east_data;
  assign in_data[SLOTS-1] = '0;
  assign in_last = {1'b0, east_last, south_last, north_last};
  assign north_ready = in_ready[NORTH];
  assign south_ready = in_ready[SOUTH];
  assign east_ready = in_ready[EAST];

  // Skid buffer per source; ready comes straight from a flop
  for (genvar s = 0; s < SLOTS; s++) begin : g_source
    if (s < SOURCES && (s != EAST || HAS_EAST)) begin : g_skid
      logic         ready_q;
      logic         accept;
      logic         main_valid_q;
      logic [127:0] main_data_q;
      logic         main_last_q;
      logic         skid_valid_q;
      logic [127:0] skid_data_q;
      logic         skid_last_q;
      logic         main_free;
      logic         main_clk;
      logic         skid_clk;

      assign accept = in_valid[s] && ready_q;
      assign main_free = !main_valid_q || pop[s];

      always_ff @(posedge clk) begin
        if (stop || rst) begin
          ready_q <= 1'b0;
        end else begin
          ready_q <= main_free || !(skid_valid_q || accept);
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          main_valid_q <= 1'b0;
          skid_valid_q <= 1'b0;
        end else begin
          if (main_free) begin
            main_valid_q <= skid_valid_q || accept;
          end
          if (main_free) begin
            skid_valid_q <= 1'b0;
          end else if (accept) begin
            skid_valid_q <= 1'b1;
          end
        end
      end

      cse_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_free && (skid_valid_q || accept)),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
      );

      always_ff @(posedge main_clk) begin
        main_data_q <= skid_valid_q ? skid_data_q : in_data[s];
        main_last_q <= skid_valid_q ? skid_last_q : in_last[s];
      end

      cse_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (!main_free && accept),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data_q <= in_data[s];
        skid_last_q <= in_last[s];
      end

      assign in_ready[s] = ready_q;
      assign head_valid[s] = main_valid_q;
      assign head_data[s] = main_data_q;
      assign head_last[s] = main_last_q;
    end else begin : g_none
      logic source_unused;

      assign source_unused = in_valid[s] ^ in_last[s] ^ pop[s] ^ (^in_data[s]);
      assign in_ready[s] = 1'b0;
      assign head_valid[s] = 1'b0;
      assign head_data[s] = '0;
      assign head_last[s] = 1'b0;
    end
  end

  // Pick the next frame's source round robin, starting after the last one granted, one cycle ahead.
  // A source that is popped now is left out, because its next beat may not be there; one that is left in
  // keeps its beat until it is granted, so the registered pick is always still valid.
  assign waiting = head_valid & ~pop;

  always_comb begin
    next_grant = last_grant_q;
    for (int step = 3; step >= 1; step--) begin
      if (waiting[(32'(last_grant_q) + step) % SOURCES]) begin
        next_grant = 2'((32'(last_grant_q) + step) % SOURCES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      pick_q <= 2'd0;
    end else begin
      pick_valid_q <= |waiting;
      pick_q <= next_grant;
    end
  end

  // Hold the source until the last beat of its frame has passed
  assign grant = in_frame_q ? select_q : pick_q;
  assign have = in_frame_q ? head_valid[select_q] : pick_valid_q;
  assign out_free = !west_valid || west_ready;
  assign move = out_free && have;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pop
    assign pop[s] = move && grant == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame_q <= 1'b0;
      select_q <= 2'd0;
      last_grant_q <= 2'd0;
    end else if (move) begin
      in_frame_q <= !head_last[grant];
      if (!in_frame_q) begin
        select_q <= grant;
        last_grant_q <= grant;
      end
    end
  end

  // Write the slice number into the descriptor of a frame from this column
  always_comb begin
    grant_data = head_data[grant];
    if (!in_frame_q && grant == 2'(NORTH)) begin
      grant_data[115:112] = NORTH_SLICE;
    end
    if (!in_frame_q && grant == 2'(SOUTH)) begin
      grant_data[115:112] = SOUTH_SLICE;
    end
  end

  // Registered output toward the west
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
    end else if (move) begin
      west_valid <= 1'b1;
    end else if (west_ready) begin
      west_valid <= 1'b0;
    end
  end

  cse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    west_data <= grant_data;
    west_last <= head_last[grant];
  end

endmodule
