// Configuration transmitter

module cse_cfg_tx (
  input  logic        clk,
  input  logic        stop,
  input  logic        rst,
  input  logic        scan_en,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic [31:0] job_word,
  output logic        job_done,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        snap,
  input  logic [15:0] snap_number,
  input  logic [7:0]  snap_done,
  input  logic        busy,
  output logic        done_accepted
);

  localparam logic [1:0] JOB_WORD = 2'd0;
  localparam logic [1:0] JOB_CLASS = 2'd1;
  localparam logic [1:0] JOB_THRESHOLD = 2'd2;

  // Command response
  logic        job_active_q;
  logic [1:0]  job_kind_q;
  logic [31:0] job_word_q;
  logic        job_clk;
  logic [1:0]  stage_q;

  // Read data buffer
  logic [1:0]  read_count_q;
  logic [31:0] read_first_q;
  logic [31:0] read_second_q;
  logic        read_first_clk;
  logic        read_second_clk;

  // Snapshot completion
  logic [7:0]  arrived_q;
  logic        awaiting_q;
  logic        done_pending_q;
  logic        all_arrived;

  // Output register
  logic        out_free;
  logic        transfer;
  logic        load;
  logic [31:0] load_word;
  logic        load_done;
  logic        load_end;
  logic        out_done_q;
  logic        out_end_q;
  logic        out_clk;
  logic        want_data;
  logic        want_done;
  logic        want_job;
  logic        send_data;
  logic        send_done;
  logic        send_job;
  logic        job_busy;

  // Hold the command response until its last word is in the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      job_active_q <= 1'b0;
    end else if (job_valid) begin
      job_active_q <= 1'b1;
    end else if (load && load_end) begin
      job_active_q <= 1'b0;
    end
  end

  cse_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_valid),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_kind_q <= job_kind;
    job_word_q <= job_word;
  end

  // Buffer the read data in arrival order
  always_ff @(posedge clk) begin
    if (rst || job_done) begin
      read_count_q <= 2'd0;
    end else if (read_valid) begin
      read_count_q <= read_count_q + 2'd1;
    end
  end

  cse_clock_gate u_read_first_gate (
    .clk         (clk),
    .enable      (read_valid && read_count_q == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (read_first_clk)
  );

  always_ff @(posedge read_first_clk) begin
    read_first_q <= read_data;
  end

  cse_clock_gate u_read_second_gate (
    .clk         (clk),
    .enable      (read_valid && read_count_q == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (read_second_clk)
  );

  always_ff @(posedge read_second_clk) begin
    read_second_q <= read_data;
  end

  // Collect every slice's done pulse
  assign all_arrived = &(arrived_q | snap_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_q <= 8'b0;
      awaiting_q <= 1'b0;
      done_pending_q <= 1'b0;
    end else begin
      if (snap) begin
        arrived_q <= 8'b0;
      end else if (awaiting_q) begin
        arrived_q <= arrived_q | snap_done;
      end
      if (snap) begin
        awaiting_q <= 1'b1;
      end else if (awaiting_q && all_arrived) begin
        awaiting_q <= 1'b0;
      end
      if (awaiting_q && all_arrived) begin
        done_pending_q <= 1'b1;
      end else if (send_done) begin
        done_pending_q <= 1'b0;
      end
    end
  end

  // Choose the next word: the rest of a started response, then the done status, then a new response.
  // A threshold response starts only when both data words are here, so it is sent without a gap.
  // The choice does not depend on cfg_out_ready, which only enables the load.
  assign want_data = job_active_q && stage_q != 2'd0;
  assign want_done = !want_data && done_pending_q;
  assign want_job = !want_data && !done_pending_q && job_active_q && stage_q == 2'd0 &&
                    (job_kind_q == JOB_WORD ||
                     (job_kind_q == JOB_CLASS && read_count_q != 2'd0) ||
                     (job_kind_q == JOB_THRESHOLD && read_count_q == 2'd2));
  assign out_free = !cfg_out_valid || cfg_out_ready;
  assign transfer = cfg_out_valid && cfg_out_ready;
  assign load = out_free && (want_data || want_done || want_job);
  assign send_data = load && want_data;
  assign send_done = load && want_done;
  assign send_job = load && want_job;

  // Take the busy bit of a status word as the flag will be after this edge
  // A READ_STATUS can be decoded while the done status waits in the output register. Its word is built when it is
  // first offered, so once the done status is accepted it must no longer show the top busy.
  assign job_busy = job_word_q[17] && busy && !done_accepted;

  always_comb begin
    load_word = {job_word_q[31:18], job_busy, job_word_q[16:0]};
    load_done = 1'b0;
    load_end = 1'b1;
    if (want_data) begin
      load_word = stage_q == 2'd1 ? read_first_q : read_second_q;
      load_end = stage_q == 2'd2;
    end else if (want_done) begin
      load_word = {4'h5, 4'h0, 8'h00, snap_number};
      load_done = 1'b1;
      load_end = 1'b0;
    end else if (job_kind_q == JOB_CLASS) begin
      load_word = {job_word_q[31:18], job_busy, job_word_q[16:4], read_first_q[3:0]};
    end else if (job_kind_q == JOB_THRESHOLD) begin
      load_end = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= 2'd0;
    end else if (send_job && job_kind_q == JOB_THRESHOLD) begin
      stage_q <= 2'd1;
    end else if (send_data) begin
      stage_q <= stage_q == 2'd1 ? 2'd2 : 2'd0;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (stop || rst) begin
      cfg_out_valid <= 1'b0;
    end else if (load) begin
      cfg_out_valid <= 1'b1;
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
    end
  end

  cse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || stop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (stop) begin
      cfg_out_data <= 32'b0;
      out_done_q <= 1'b0;
      out_end_q <= 1'b0;
    end else begin
      cfg_out_data <= load_word;
      out_done_q <= load_done;
      out_end_q <= load_end;
    end
  end

  assign job_done = transfer && out_end_q;
  assign done_accepted = transfer && out_done_q;

endmodule
