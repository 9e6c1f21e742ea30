// Export framer

module cse_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         out_valid,
  output logic [129:0] out_word,
  input  logic         out_ready,
  input  logic         out_open
);

  // Input skid buffer
  logic         ready_q;
  logic         accept;
  logic         main_valid_q;
  logic [127:0] main_data_q;
  logic         main_last_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_clk;
  logic         skid_clk;

  // Frame tracking
  logic         expect_descriptor_q;
  logic         discard_q;
  logic [15:0]  sequence_q;
  logic [15:0]  sequence_next_q;
  logic         sequence_clk;
  logic         take;
  logic         keep;
  logic [127:0] beat_data;

  // Beat stage
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic         beat_first_q;
  logic         beat_end_q;
  logic         beat_free;
  logic         beat_clk;

  // Output stage
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_first_q;
  logic         out_last_q;
  logic         out_end_q;
  logic         fire;
  logic         load_trailer;
  logic         move;
  logic         out_load;
  logic         out_clk;
  logic [31:0]  crc;

  // Accept beats from the merge, registered ready
  assign in_ready = ready_q;
  assign accept = in_valid && ready_q;
  assign main_free = !main_valid_q || take;
  assign main_load = main_free && (skid_valid_q || accept);
  assign skid_load = !main_free && accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
      end
      if (main_free) begin
        skid_valid_q <= 1'b0;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
      end
      ready_q <= main_free || !(skid_valid_q || accept);
    end
  end

  cse_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : in_data;
    main_last_q <= skid_valid_q ? skid_last_q : in_last;
  end

  cse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
    skid_last_q <= in_last;
  end

  // Take a beat into the pipeline, or drop it while a cut frame is discarded.
  // While the FIFO's write side is closed no new frame is started.
  assign take = main_valid_q && (discard_q || (out_open && beat_free));
  assign keep = take && !discard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_descriptor_q <= 1'b1;
      discard_q <= 1'b0;
    end else begin
      if (take) begin
        expect_descriptor_q <= main_last_q;
      end
      if (take && main_last_q) begin
        discard_q <= 1'b0;
      end else if (!out_open && !expect_descriptor_q) begin
        discard_q <= 1'b1;
      end
    end
  end

  // Number the frames. The next number is kept ready and the registers are loaded through their own gate,
  // so the increment stays off the path from the FIFO's space flag.
  cse_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((keep && expect_descriptor_q) || rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      sequence_q <= 16'd0;
      sequence_next_q <= 16'd1;
    end else begin
      sequence_q <= sequence_next_q;
      sequence_next_q <= sequence_next_q + 16'd1;
    end
  end

  // Fill the sequence number into the descriptor
  always_comb begin
    beat_data = main_data_q;
    if (expect_descriptor_q) begin
      beat_data[95:80] = sequence_q;
    end
  end

  // Beat stage, beside the CRC data term
  assign beat_free = !beat_valid_q || move;

  always_ff @(posedge clk) begin
    if (rst || !out_open) begin
      beat_valid_q <= 1'b0;
    end else if (beat_free) begin
      beat_valid_q <= keep;
    end
  end

  cse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
    beat_first_q <= expect_descriptor_q;
    beat_end_q <= main_last_q;
  end

  // Output stage; after the last payload beat it turns into the trailer
  assign fire = out_valid_q && out_ready;
  assign load_trailer = fire && out_end_q;
  assign move = beat_valid_q && (!out_valid_q || (fire && !out_end_q));
  assign out_load = move || load_trailer;

  always_ff @(posedge clk) begin
    if (rst || !out_open) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (fire) begin
      out_valid_q <= 1'b0;
    end
  end

  cse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load_trailer) begin
      out_data_q <= {96'b0, crc};
      out_first_q <= 1'b0;
      out_last_q <= 1'b1;
      out_end_q <= 1'b0;
    end else begin
      out_data_q <= beat_data_q;
      out_first_q <= beat_first_q;
      out_last_q <= 1'b0;
      out_end_q <= beat_end_q;
    end
  end

  cse_crc32 u_crc (
    .clk        (clk),
    .scan_en    (scan_en),
    .term_load  (keep),
    .beat_data  (beat_data),
    .state_load (move),
    .state_init (beat_first_q),
    .crc        (crc)
  );

  assign out_valid = out_valid_q;
  assign out_word = {out_first_q, out_last_q, out_data_q};

endmodule
