// Skiddaw-CSE top-level testbench

`timescale 1ns/1ps

// Slice count of the top under test
// The four-slice design files define CSE_SLICES=4 for the bench, and the eight-slice ones define nothing. The
// preprocessor cannot compare values, so the define's presence chooses the top. CSE_SLICES itself stays undefined
// for eight slices, since later files of the build take its absence to mean the eight-slice top.
`ifdef CSE_SLICES
`define CSE_BENCH_SLICES `CSE_SLICES
`define CSE_TOP_MODULE cse_top4
`else
`define CSE_BENCH_SLICES 8
`define CSE_TOP_MODULE cse_top
`endif

module tb_cse;

  import cse_ref_pkg::*;

  localparam int SLICES = `CSE_BENCH_SLICES;
  localparam int SCAN_CHAINS = 4 * SLICES + 4;
  localparam real EXPORT_PERIOD = 1.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int ERROR_LIMIT = 20;
  localparam int SNAPSHOT_CYCLE_LIMIT = 1040;
  localparam int PORT_STOP_EDGE = 7;
  localparam real CORE_CUT_EXPORT_CYCLES = 9.0;
  localparam int STOP_EDGES = 32;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_LIST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real clk_period = 0.88889;
  logic clk = 1'b0;
  logic clk_export = 1'b0;
  logic rst_n = 1'b0;
  logic rst_export_n = 1'b0;

  // Ports
  logic [SLICES-1:0] upd_valid = '0;
  logic [7:0] upd_index [SLICES];
  logic [23:0] upd_bytes [SLICES];
  logic [7:0] upd_packets [SLICES];
  wire [SLICES-1:0] upd_ready;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  logic [31:0] cfg_in_data = '0;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b0;
  wire [31:0] cfg_out_data;
  wire exp_valid;
  logic exp_ready = 1'b0;
  wire [127:0] exp_data;
  wire exp_first;
  wire exp_last;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  `CSE_TOP_MODULE dut (
    .clk           (clk),
    .clk_export    (clk_export),
    .rst_n         (rst_n),
    .rst_export_n  (rst_export_n),
    .upd0_valid    (upd_valid[0]),
    .upd0_ready    (upd_ready[0]),
    .upd0_index    (upd_index[0]),
    .upd0_bytes    (upd_bytes[0]),
    .upd0_packets  (upd_packets[0]),
    .upd1_valid    (upd_valid[1]),
    .upd1_ready    (upd_ready[1]),
    .upd1_index    (upd_index[1]),
    .upd1_bytes    (upd_bytes[1]),
    .upd1_packets  (upd_packets[1]),
    .upd2_valid    (upd_valid[2]),
    .upd2_ready    (upd_ready[2]),
    .upd2_index    (upd_index[2]),
    .upd2_bytes    (upd_bytes[2]),
    .upd2_packets  (upd_packets[2]),
    .upd3_valid    (upd_valid[3]),
    .upd3_ready    (upd_ready[3]),
    .upd3_index    (upd_index[3]),
    .upd3_bytes    (upd_bytes[3]),
    .upd3_packets  (upd_packets[3]),
`ifndef CSE_SLICES
    .upd4_valid    (upd_valid[4]),
    .upd4_ready    (upd_ready[4]),
    .upd4_index    (upd_index[4]),
    .upd4_bytes    (upd_bytes[4]),
    .upd4_packets  (upd_packets[4]),
    .upd5_valid    (upd_valid[5]),
    .upd5_ready    (upd_ready[5]),
    .upd5_index    (upd_index[5]),
    .upd5_bytes    (upd_bytes[5]),
    .upd5_packets  (upd_packets[5]),
    .upd6_valid    (upd_valid[6]),
    .upd6_ready    (upd_ready[6]),
    .upd6_index    (upd_index[6]),
    .upd6_bytes    (upd_bytes[6]),
    .upd6_packets  (upd_packets[6]),
    .upd7_valid    (upd_valid[7]),
    .upd7_ready    (upd_ready[7]),
    .upd7_index    (upd_index[7]),
    .upd7_bytes    (upd_bytes[7]),
    .upd7_packets  (upd_packets[7]),
`endif
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .exp_first     (exp_first),
    .exp_last      (exp_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`ifdef CSE_SLICES
  initial
    if (SLICES != 4)
      $fatal(1, "BENCH FAIL: CSE_SLICES is %0d; the bench builds cse_top without it and cse_top4 with CSE_SLICES=4",
             SLICES);
`endif

  // Update stimulus of one port
  class update_source;
    int mode;
    int duty;
    int magnitude;
    bit [40:0] list[$];
    cse_random rng;

    function new(cse_random rng);
      this.rng = rng;
      mode = SOURCE_IDLE;
      duty = 100;
      magnitude = 24;
    endfunction

    function void set_random(int duty = 100);
      mode = SOURCE_RANDOM;
      this.duty = duty;
    endfunction

    function void add(bit [7:0] index, bit [23:0] bytes, bit [7:0] packets);
      list.push_back({1'b0, index, bytes, packets});
      mode = SOURCE_LIST;
    endfunction

    function void add_idle();
      list.push_back({1'b1, 40'b0});
      mode = SOURCE_LIST;
    endfunction

    function bit [23:0] random_bytes();
      bit [63:0] value;
      value = rng.next();
      return value[23:0] >> rng.below(magnitude + 1);
    endfunction

    function bit next(output bit [7:0] index, output bit [23:0] bytes, output bit [7:0] packets);
      bit [40:0] entry;
      bit idle;
      bit [63:0] value;
      case (mode)
        SOURCE_RANDOM: begin
          if (!rng.chance(duty))
            return 1'b0;
          value = rng.next();
          index = value[7:0];
          bytes = random_bytes();
          packets = value[15:8] >> rng.below(8);
          return 1'b1;
        end
        SOURCE_LIST: begin
          if (list.size() == 0) begin
            mode = SOURCE_IDLE;
            return 1'b0;
          end
          entry = list.pop_front();
          {idle, index, bytes, packets} = entry;
          return !idle;
        end
        default: return 1'b0;
      endcase
    endfunction
  endclass

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  cse_random rng;
  cse_model #(SLICES) model;
  update_source sources[SLICES];
  bit finished = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Core domain state
  longint core_edge = 0;
  bit core_reset_active = 1'b1;
  int core_reset_edges = 0;
  bit core_up = 1'b0;
  int core_resets = 0;
  bit upd_transfer [SLICES];
  bit cfg_in_transfer = 1'b0;

  // Export domain state
  bit export_powered = 1'b0;
  bit export_reset_active = 1'b1;
  int export_reset_edges = 0;
  bit core_cut_window = 1'b0;
  realtime core_cut_bound = 0;

  // Stimulus controls
  bit [31:0] cfg_queue[$];
  bit cfg_hold_active = 1'b0;
  bit [31:0] cfg_hold_word = '0;
  bit cfg_presenting_hold = 1'b0;
  bit cfg_hold_after_reset = 1'b0;
  int cfg_gap_percent = 0;
  int cfg_out_ready_mode = READY_HIGH;
  int cfg_out_ready_percent = 50;
  int exp_ready_mode = READY_HIGH;
  int exp_ready_percent = 50;
  bit quiet_window = 1'b0;

  // Command and response tracking
  word_list command_words;
  bit [31:0] expected_words[$];
  bit expected_last[$];
  bit response_in_progress = 1'b0;
  bit awaiting_response = 1'b0;
  int responses_checked = 0;
  bit log_responses = 1'b0;
  bit [31:0] response_log [$];

  // Snapshot tracking
  bit freeze_armed = 1'b0;
  longint freeze_edge = 0;
  longint snapshot_accept_edge = 0;
  bit done_expected = 1'b0;
  bit done_shown = 1'b0;
  int snapshot_cycles = -1;
  int max_snapshot_cycles = -1;
  int snapshots_started = 0;
  int snapshots_done = 0;
  int snapshot_records = 0;
  int records_expected_total = 0;

  // Update acceptance
  longint offered_outside = 0;
  longint accepted_outside = 0;
  longint offered_scan [SLICES];
  longint accepted_scan [SLICES];
  longint ready_low_cycles [SLICES];
  longint slots_at_accept [SLICES];
  int first_bubble [SLICES];
  bit [40:0] script [SLICES][$];
  bit script_armed = 1'b0;
  bit script_go = 1'b0;

  // Collector and scoreboard
  cse_frame pending [SLICES][$];
  cse_frame old_pending [SLICES][$];
  bit frame_open = 1'b0;
  int frame_epoch = 0;
  bit reset_since_header = 1'b0;
  bit reset_was_export = 1'b0;
  bit [127:0] frame_beats[$];
  int run_format = -1;
  bit expect_sequence_zero = 1'b1;
  bit sequence_known = 1'b0;
  bit [15:0] last_sequence = '0;
  bit gap_window = 1'b0;
  int gap_total = 0;
  int cut_total = 0;
  int drop_total = 0;
  bit skip_allowed [SLICES];
  int frames_checked = 0;
  int records_checked = 0;
  int frames_cut = 0;
  realtime last_beat_time = 0;

  // Stability of outputs under back-pressure
  bit cfg_out_hold = 1'b0;
  bit [31:0] cfg_out_held = '0;
  bit export_hold = 1'b0;
  bit [129:0] export_held = '0;

  // Stream stops after a done status
  realtime done_time = 0;
  int ready_low_edges = 0;
  int stops_checked = 0;

  // Read the plusargs and build the model
  initial begin
    for (int s = 0; s < SLICES; s++) begin
      upd_index[s] = '0;
      upd_bytes[s] = '0;
      upd_packets[s] = '0;
      upd_transfer[s] = 1'b0;
      offered_scan[s] = 0;
      accepted_scan[s] = 0;
      ready_low_cycles[s] = 0;
      slots_at_accept[s] = 0;
      first_bubble[s] = -1;
      skip_allowed[s] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    verbose = $test$plusargs("verbose");
    begin
      bit [63:0] name_hash;
      name_hash = 64'd1469598103934665603;
      foreach (test_name[i])
        name_hash = (name_hash ^ 64'(test_name[i])) * 64'd1099511628211;
      rng = new(name_hash + 64'(seed));
    end
    model = new();
    foreach (sources[s])
      sources[s] = new(rng);
  end

  // Generate clocks
  initial begin
    #0.001;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(EXPORT_PERIOD / 2.0) clk_export = 1'b1;
      #(EXPORT_PERIOD / 2.0) clk_export = 1'b0;
    end
  end

  // Check, then drive, at each core edge
  always begin
    @(posedge clk);
    core_sample();
    #(DRIVE_DELAY);
    core_drive();
  end

  // Check, then drive, at each export edge
  always begin
    @(posedge clk_export);
    export_sample();
    #(DRIVE_DELAY);
    export_drive();
  end

  function automatic bit is_done_word(bit [31:0] word);
    return word[31:24] == {OP_SNAPSHOT, STATUS_OK};
  endfunction

  function automatic void expect_response(word_list words);
    foreach (words[i]) begin
      expected_words.push_back(words[i]);
      expected_last.push_back(i == words.size() - 1);
    end
  endfunction

  function automatic void clear_responses();
    expected_words.delete();
    expected_last.delete();
    response_in_progress = 1'b0;
    awaiting_response = 1'b0;
    command_words.delete();
  endfunction

  // Clear the model as the core domain enters reset
  function automatic void core_reset_entered();
    model.reset();
    clear_responses();
    freeze_armed = 1'b0;
    done_expected = 1'b0;
    done_shown = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      old_pending[s] = pending[s];
      pending[s].delete();
      skip_allowed[s] = 1'b0;
    end
    gap_window = 1'b0;
    core_cut_window = 1'b1;
    core_cut_bound = $realtime + CORE_CUT_EXPORT_CYCLES * EXPORT_PERIOD;
    expect_sequence_zero = 1'b1;
  endfunction

  function automatic void check_response(bit [31:0] word);
    bit [31:0] expected;
    if (response_in_progress || !is_done_word(word)) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("response 0x%08h with no command outstanding", word));
        return;
      end
      expected = expected_words.pop_front();
      if (word !== expected)
        fail($sformatf("response 0x%08h, expected 0x%08h", word, expected));
      responses_checked++;
      response_in_progress = !expected_last[0];
      if (expected_last.pop_front())
        awaiting_response = 1'b0;
      return;
    end

    // Take the done status
    if (!done_expected) begin
      fail($sformatf("done status 0x%08h with no snapshot in progress", word));
      return;
    end
    if (core_edge <= freeze_edge)
      fail("done status before the freeze");
    if (word !== model.done_word())
      fail($sformatf("done status 0x%08h, expected 0x%08h", word, model.done_word()));
    done_expected = 1'b0;
    model.busy = 1'b0;
    snapshots_done++;

    // Clear the busy bit of a status word still to come
    // The host has seen the done status by then, so the word must not show the top busy.
    foreach (expected_words[i])
      if (expected_words[i][31:24] == {OP_READ_STATUS, STATUS_OK} && (i == 0 || expected_last[i - 1]))
        expected_words[i][17] = 1'b0;
    note($sformatf("snapshot %0d done, %0d cycles", word[15:0], snapshot_cycles));
  endfunction

  function automatic void command_accepted(bit [31:0] word);
    word_list response;
    bit started;
    command_words.push_back(word);
    if (command_words.size() < command_length(command_words[0]))
      return;
    model.execute(command_words, response, started);
    command_words.delete();
    if (response.size() > 0) begin
      expect_response(response);
      awaiting_response = 1'b1;
    end
    if (started) begin
      freeze_armed = 1'b1;
      snapshot_accept_edge = core_edge;
      freeze_edge = core_edge + 3;
      done_expected = 1'b1;
      done_shown = 1'b0;
      snapshot_cycles = -1;
      snapshots_started++;
      foreach (first_bubble[s]) begin
        first_bubble[s] = -1;
        slots_at_accept[s] = ready_low_cycles[s];
      end
      script_go = script_armed;
      script_armed = 1'b0;
      note($sformatf("snapshot %0d accepted", model.last_snapshot()));
    end
  endfunction

  function automatic void freeze_now();
    int frames;
    int records;
    cse_frame produced[$];
    model.freeze();
    frames = 0;
    records = 0;
    for (int s = 0; s < SLICES; s++) begin
      produced.delete();
      model.slices[s].scan(model.last_snapshot(), produced);
      foreach (produced[i]) begin
        pending[s].push_back(produced[i]);
        records += produced[i].records.size();
      end
      frames += produced.size();
    end
    snapshot_records = records;
    records_expected_total += records;
    freeze_armed = 1'b0;
    note($sformatf("snapshot %0d frozen, model expects %0d records in %0d frames", model.last_snapshot(), records,
                   frames));
  endfunction

  task automatic core_sample();
    bit in_stop_window;
    bit any_ready;
    bit all_ready;
    bit busy_before;
    core_edge++;

    // Track the reset, judging nothing at power-up until it has acted
    if (core_reset_active)
      core_reset_edges++;
    if (core_resets == 0 && core_reset_edges < PORT_STOP_EDGE)
      return;
    in_stop_window = core_reset_active && core_reset_edges >= PORT_STOP_EDGE;
    if (core_reset_active && core_reset_edges == PORT_STOP_EDGE) begin
      core_reset_entered();
      core_resets++;
    end
    if (in_stop_window) begin
      any_ready = (upd_ready !== '0) || (cfg_in_ready !== 1'b0);
      all_ready = (upd_ready === '1) && (cfg_in_ready === 1'b1);
      if (rst_n === 1'b1 && all_ready) begin
        core_reset_active = 1'b0;
        core_up = 1'b1;
        core_cut_window = 1'b0;
        cfg_hold_after_reset = 1'b0;
        note($sformatf("core out of reset, every ready high; first cycle offers updates %b and command 0x%08h",
                       upd_valid, cfg_in_valid ? cfg_in_data : 32'h0));
      end else begin
        if (any_ready)
          fail($sformatf("core ready not low in reset or sweep (upd_ready %b, cfg_in_ready %b), edge %0d after the reset fell",
                         upd_ready, cfg_in_ready, core_reset_edges));
        if (cfg_out_valid !== 1'b0)
          fail("cfg_out_valid not low in reset or sweep");
        cfg_out_hold = 1'b0;
        return;
      end
    end

    // Check the held response
    if (cfg_out_hold && !core_reset_active) begin
      if (cfg_out_valid !== 1'b1 || cfg_out_data !== cfg_out_held)
        fail($sformatf("cfg_out changed while not accepted (valid %b data 0x%08h, held 0x%08h)", cfg_out_valid,
                       cfg_out_data, cfg_out_held));
    end

    // Check the ready rules
    busy_before = model.busy;
    if (core_up && !core_reset_active && !busy_before && upd_ready !== '1)
      fail($sformatf("upd_ready %b low outside a scan", upd_ready));
    if (awaiting_response && cfg_in_ready !== 1'b0)
      fail("cfg_in_ready high before the response was accepted");

    // Apply the updates
    for (int s = 0; s < SLICES; s++) begin
      upd_transfer[s] = upd_valid[s] && (upd_ready[s] === 1'b1);
      if (upd_transfer[s])
        model.slices[s].update(upd_index[s], upd_bytes[s], upd_packets[s]);
      if (core_up && !core_reset_active) begin
        if (busy_before) begin
          if (upd_ready[s] !== 1'b1) begin
            ready_low_cycles[s]++;
            if (first_bubble[s] < 0)
              first_bubble[s] = int'(core_edge - snapshot_accept_edge);
          end
          if (upd_valid[s]) begin
            offered_scan[s]++;
            accepted_scan[s] += upd_transfer[s];
          end
        end else if (upd_valid[s]) begin
          offered_outside++;
          accepted_outside += upd_transfer[s];
        end
      end
    end

    // Freeze after edge 3
    if (freeze_armed && core_edge == freeze_edge)
      freeze_now();

    // Measure the done status
    if (done_expected && !done_shown && cfg_out_valid === 1'b1 && !response_in_progress && is_done_word(cfg_out_data))
    begin
      done_shown = 1'b1;
      done_time = $realtime;
      snapshot_cycles = int'(core_edge - 1 - snapshot_accept_edge);
      if (snapshot_cycles > max_snapshot_cycles)
        max_snapshot_cycles = snapshot_cycles;

      // Check that every slice has scanned every counter
      for (int s = 0; s < SLICES; s++)
        if (ready_low_cycles[s] - slots_at_accept[s] != COUNTERS)
          fail($sformatf("done status after %0d scan slots of slice %0d, expected %0d", ready_low_cycles[s] -
                         slots_at_accept[s], s, COUNTERS));
    end

    // Take command words
    cfg_in_transfer = cfg_in_valid && (cfg_in_ready === 1'b1);
    if (cfg_in_transfer) begin
      if (cfg_presenting_hold && core_up && !core_reset_active && !cfg_hold_after_reset)
        cfg_hold_active = 1'b0;
      command_accepted(cfg_in_data);
    end

    // Check responses
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      if (log_responses)
        response_log.push_back(cfg_out_data);
      check_response(cfg_out_data);
      cfg_out_hold = 1'b0;
    end else begin
      cfg_out_hold = (cfg_out_valid === 1'b1);
      cfg_out_held = cfg_out_data;
    end
    if (quiet_window && (cfg_out_valid !== 1'b0 || upd_valid != '0))
      fail("core activity in the idle window");
  endtask

  task automatic core_drive();
    bit [7:0] index;
    bit [23:0] bytes;
    bit [7:0] packets;

    // Start the scripted edges after the SNAPSHOT's accepting edge
    if (script_go) begin
      foreach (sources[s]) begin
        sources[s].list = script[s];
        sources[s].mode = SOURCE_LIST;
      end
      script_go = 1'b0;
    end

    // Drive the update ports
    for (int s = 0; s < SLICES; s++) begin
      if (upd_transfer[s])
        upd_valid[s] = 1'b0;
      if (!upd_valid[s] && sources[s].next(index, bytes, packets)) begin
        upd_valid[s] = 1'b1;
        upd_index[s] = index;
        upd_bytes[s] = bytes;
        upd_packets[s] = packets;
      end
      upd_transfer[s] = 1'b0;
    end

    // Drive command words
    if (cfg_in_transfer)
      cfg_in_valid = 1'b0;
    cfg_in_transfer = 1'b0;
    if (!cfg_in_valid) begin
      if (cfg_queue.size() > 0 && !rng.chance(cfg_gap_percent)) begin
        cfg_in_data = cfg_queue.pop_front();
        cfg_in_valid = 1'b1;
        cfg_presenting_hold = 1'b0;
      end else if (cfg_queue.size() == 0 && cfg_hold_active) begin
        cfg_in_data = cfg_hold_word;
        cfg_in_valid = 1'b1;
        cfg_presenting_hold = 1'b1;
      end
    end

    // Drive the response sink
    case (cfg_out_ready_mode)
      READY_LOW: cfg_out_ready = 1'b0;
      READY_RANDOM: cfg_out_ready = rng.chance(cfg_out_ready_percent);
      default: cfg_out_ready = 1'b1;
    endcase
  endtask

  function automatic int frames_pending();
    int count;
    count = 0;
    for (int s = 0; s < SLICES; s++)
      count += pending[s].size();
    return count;
  endfunction

  // Check a header before its frame is matched
  function automatic void header_arrived(bit [127:0] header);
    bit [15:0] sequence_number;
    int format;
    frame_epoch = core_resets;
    if (header[127:120] !== FRAME_TYPE)
      fail($sformatf("header frame type 0x%02h", header[127:120]));
    format = header[119:116];
    if (format > FORMAT_VARIABLE)
      fail($sformatf("header record format %0d", format));
    else if (run_format < 0) begin
      run_format = format;
      note($sformatf("export stream uses the %s record format", format_name(format)));
    end else if (format != run_format)
      fail($sformatf("record format changed from %0d to %0d", run_format, format));
    if (header[115:112] >= SLICES)
      fail($sformatf("header slice %0d", header[115:112]));
    if (header[79:72] < 1 || header[79:72] > FRAME_RECORDS)
      fail($sformatf("header record count %0d", header[79:72]));
    if (header[63:0] !== '0)
      fail("header bits 63:0 not zero");

    // Frames still leaving after a core reset belong to the old numbering
    if (core_cut_window && !core_up) begin
      frame_epoch = core_resets - 1;
      if ($realtime > core_cut_bound)
        fail("frame header after the core reset cut the stream");
    end

    // Check the sequence number
    sequence_number = header[95:80];
    if (expect_sequence_zero && frame_epoch == core_resets) begin
      if (sequence_number !== 16'd0)
        fail($sformatf("first frame after a core reset has sequence %0d", sequence_number));
      expect_sequence_zero = 1'b0;
    end else if (gap_window && frame_epoch == core_resets) begin
      if (int'(16'(sequence_number - last_sequence - 16'd1)) > frames_pending())
        fail($sformatf("sequence %0d after %0d skips more frames than were waiting", sequence_number, last_sequence));
      gap_total += int'(16'(sequence_number - last_sequence - 16'd1));
      note($sformatf("first frame after the export reset has sequence %0d, previous header %0d", sequence_number,
                     last_sequence));
      gap_window = 1'b0;
    end else if (sequence_known && sequence_number !== 16'(last_sequence + 16'd1)) begin
      fail($sformatf("sequence %0d follows %0d", sequence_number, last_sequence));
    end
    last_sequence = sequence_number;
    sequence_known = 1'b1;
    if (verbose)
      note($sformatf("header slice %0d snapshot %0d sequence %0d, %0d records", header[115:112], header[111:96],
                     sequence_number, header[79:72]));
  endfunction

  function automatic string beat_difference(bit [127:0] got, bit [127:0] expected, int beat, cse_frame frame,
                                            int format);
    byte_string payload;
    int offset;
    int start;
    int record_bytes;
    if (beat == 0)
      return $sformatf("header 0x%032h, expected 0x%032h", got, expected);
    for (int i = 0; i < 16; i++)
      if (got[127 - 8*i -: 8] !== expected[127 - 8*i -: 8]) begin
        offset = 16 * (beat - 1) + i;
        break;
      end
    start = 0;
    foreach (frame.records[r]) begin
      payload.delete();
      frame.records[r].pack(format, payload);
      record_bytes = payload.size();
      if (offset < start + record_bytes)
        return $sformatf("payload beat %0d 0x%032h, expected 0x%032h, first difference in record %0d (%s)", beat,
                         got, expected, r, frame.records[r].describe());
      start += record_bytes;
    end
    return $sformatf("payload beat %0d 0x%032h, expected 0x%032h, in the padding", beat, got, expected);
  endfunction

  function automatic bit beats_equal(beat_list first, beat_list second);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[j])
      if (first[j] !== second[j])
        return 1'b0;
    return 1'b1;
  endfunction

  // Check a whole frame against the model
  function automatic void frame_finished();
    bit [127:0] header;
    bit [127:0] trailer;
    byte_string covered;
    beat_list expected_beats;
    cse_frame frame;
    int slice;
    int payload_beats;
    int format;
    int match;
    int limit;
    header = frame_beats[0];
    trailer = frame_beats[frame_beats.size() - 1];
    payload_beats = frame_beats.size() - 2;
    slice = header[115:112];
    format = header[119:116];
    if (payload_beats != header[71:64])
      fail($sformatf("frame of slice %0d has %0d payload beats, header says %0d", slice, payload_beats, header[71:64]));
    if (trailer[127:32] !== '0)
      fail("trailer bits 127:32 not zero");
    for (int j = 0; j < frame_beats.size() - 1; j++)
      append_beat(covered, frame_beats[j]);
    if (trailer[31:0] !== crc32(covered))
      fail($sformatf("frame of slice %0d has CRC 0x%08h, computed 0x%08h", slice, trailer[31:0], crc32(covered)));
    if (slice >= SLICES || format > FORMAT_VARIABLE)
      return;

    // Match the model's frame, skipping the slice's lost frames after an export reset
    if (frame_epoch != core_resets) begin
      if (frame_epoch != core_resets - 1 || old_pending[slice].size() == 0) begin
        fail($sformatf("frame of slice %0d after the core reset that the model does not hold", slice));
        return;
      end
      frame = old_pending[slice].pop_front();
      frame.build(format, header[95:80], expected_beats);
    end else begin
      if (pending[slice].size() == 0) begin
        fail($sformatf("frame of slice %0d snapshot %0d that the model does not expect", slice, header[111:96]));
        return;
      end
      match = 0;
      limit = skip_allowed[slice] ? pending[slice].size() : 1;
      for (int i = 0; i < limit; i++) begin
        pending[slice][i].build(format, header[95:80], expected_beats);
        if (beats_equal(expected_beats, frame_beats)) begin
          match = i;
          break;
        end
      end
      if (match > 0) begin
        note($sformatf("slice %0d lost %0d frames in the export reset", slice, match));
        drop_total += match;
        repeat (match)
          void'(pending[slice].pop_front());
      end
      frame = pending[slice].pop_front();
      skip_allowed[slice] = 1'b0;
      frame.build(format, header[95:80], expected_beats);
    end

    if (expected_beats.size() != frame_beats.size()) begin
      fail($sformatf("frame of %s is %0d beats, expected %0d", frame.describe(), frame_beats.size(),
                     expected_beats.size()));
    end else begin
      foreach (expected_beats[j])
        if (frame_beats[j] !== expected_beats[j]) begin
          fail($sformatf("frame of %s: %s", frame.describe(), beat_difference(frame_beats[j], expected_beats[j], j,
                                                                              frame, format)));
          break;
        end
    end
    frames_checked++;
    records_checked += frame.records.size();
  endfunction

  function automatic void collect(bit [127:0] data, bit first, bit last);
    last_beat_time = $realtime;
    if (first) begin
      if (last)
        fail("exp_first and exp_last on one beat");
      if (frame_open) begin
        if (!reset_since_header)
          fail("header before the open frame ended");
        frames_cut++;
        if (reset_was_export && frame_epoch == core_resets)
          cut_total++;
        note($sformatf("collector drops a frame cut by a reset after %0d beats", frame_beats.size()));
      end
      frame_beats.delete();
      frame_beats.push_back(data);
      frame_open = 1'b1;

      // A frame that starts while a reset is on its way in may still be cut
      reset_since_header = core_reset_active || export_reset_active;
      reset_was_export = export_reset_active;
      header_arrived(data);
      return;
    end
    if (!frame_open) begin
      fail($sformatf("beat outside a frame (last %b)", last));
      return;
    end
    frame_beats.push_back(data);
    if (last) begin
      frame_open = 1'b0;
      frame_finished();
    end else if (frame_beats.size() - 1 > frame_beats[0][71:64]) begin
      fail("frame runs past its payload beat count");
      frame_open = 1'b0;
    end
  endfunction

  task automatic export_sample();
    bit in_stop_window;
    bit export_transfer;

    // Track the reset, judging nothing at power-up until it has acted
    if (export_reset_active) begin
      export_reset_edges++;
      if (export_reset_edges >= PORT_STOP_EDGE)
        export_powered = 1'b1;
      if (rst_export_n === 1'b1 && export_powered)
        export_reset_active = 1'b0;
    end
    if (!export_powered)
      return;
    in_stop_window = export_reset_active && export_reset_edges >= PORT_STOP_EDGE;
    if (in_stop_window && exp_valid !== 1'b0)
      fail($sformatf("exp_valid not low in the export reset, edge %0d after it fell", export_reset_edges));
    if (core_cut_window && !core_up && $realtime > core_cut_bound && exp_valid !== 1'b0)
      fail("exp_valid high after the core reset cut the stream");
    if (quiet_window && exp_valid !== 1'b0)
      fail("export activity in the idle window");

    // Check that a stopped stream still offers its next beat
    if (exp_ready && ready_low_edges >= STOP_EDGES && beats_staged()) begin
      stops_checked++;
      if (exp_valid !== 1'b1)
        fail($sformatf("exp_valid low as exp_ready returns after %0d edges, with %0d staged frames", ready_low_edges,
                       frames_pending()));
    end
    ready_low_edges = exp_ready ? 0 : ready_low_edges + 1;

    // Check the held beat
    if (export_hold && !export_reset_active && !core_reset_active) begin
      if (exp_valid !== 1'b1 || {exp_first, exp_last, exp_data} !== export_held)
        fail("export beat changed while not accepted");
    end

    export_transfer = (exp_valid === 1'b1) && exp_ready && !in_stop_window;
    if (export_transfer) begin
      export_hold = 1'b0;
      collect(exp_data, exp_first, exp_last);
    end else begin
      export_hold = (exp_valid === 1'b1) && !export_reset_active;
      export_held = {exp_first, exp_last, exp_data};
    end
  endtask

  // Every frame still due was in staging when the done status was sent, long enough ago to reach the port
  function automatic bit beats_staged();
    if (!core_up || core_reset_active || export_reset_active || gap_window || done_expected || freeze_armed)
      return 1'b0;
    if (snapshots_done == 0 || $realtime - done_time < STOP_EDGES * EXPORT_PERIOD)
      return 1'b0;
    foreach (skip_allowed[s])
      if (skip_allowed[s])
        return 1'b0;
    return frames_pending() > 0;
  endfunction

  task automatic export_drive();
    case (exp_ready_mode)
      READY_LOW: exp_ready = 1'b0;
      READY_RANDOM: exp_ready = rng.chance(exp_ready_percent);
      default: exp_ready = 1'b1;
    endcase
  endtask

  // Stimulus tasks
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic send(bit [31:0] word);
    cfg_queue.push_back(word);
  endtask

  task automatic write_threshold(int slice, bit all_slices, int class_id, bit kind, u64 value);
    send(command_word(OP_WRITE_THRESHOLD, slice, all_slices, class_id, kind));
    send(value[63:32]);
    send(value[31:0]);
  endtask

  task automatic write_class(int slice, bit all_slices, int index, int class_id);
    send(command_word(OP_WRITE_CLASS, slice, all_slices, class_id, 1'b0, index));
  endtask

  function automatic bit commands_idle();
    return cfg_queue.size() == 0 && !cfg_in_valid && expected_words.size() == 0 && !awaiting_response &&
           command_words.size() == 0;
  endfunction

  task automatic wait_commands(int limit = 20000);
    int cycles;
    cycles = 0;
    while (!commands_idle()) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("commands not answered after %0d cycles (%0d words still expected)", limit,
                       expected_words.size()));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic start_snapshot();
    int started_before;
    int cycles;
    started_before = snapshots_started;
    send(command_word(OP_SNAPSHOT));
    cycles = 0;
    while (snapshots_started == started_before) begin
      @(posedge clk);
      if (++cycles > 20000) begin
        fail("SNAPSHOT not accepted");
        return;
      end
    end
  endtask

  task automatic wait_done(int limit = 40000);
    int cycles;
    cycles = 0;
    while (done_expected) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("no done status after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic take_snapshot();
    start_snapshot();
    wait_done();
  endtask

  // Wait until every frame the model holds has arrived, or losses settle after an export reset
  task automatic wait_export(real limit_ns = 40000.0);
    realtime start;
    bit losses;
    start = $realtime;
    forever begin
      @(posedge clk_export);
      if (frames_pending() == 0 && !(frame_open && !reset_since_header) && !done_expected && !freeze_armed)
        break;
      losses = 1'b0;
      for (int s = 0; s < SLICES; s++)
        losses |= skip_allowed[s] && pending[s].size() > 0;
      if (losses && !done_expected && !(frame_open && !reset_since_header) && $realtime - last_beat_time > 3000.0) begin
        for (int s = 0; s < SLICES; s++)
          if (skip_allowed[s] && pending[s].size() > 0) begin
            note($sformatf("slice %0d lost its last %0d frames in the export reset", s, pending[s].size()));
            drop_total += pending[s].size();
            pending[s].delete();
            skip_allowed[s] = 1'b0;
          end
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d frames never arrived", frames_pending()));
        for (int s = 0; s < SLICES; s++)
          if (pending[s].size() > 0)
            note($sformatf("missing: %s", pending[s][0].describe()));
        return;
      end
    end
    note($sformatf("export drained, %0d frames and %0d records checked so far", frames_checked, records_checked));
  endtask

  task automatic set_all_random(int duty = 100);
    foreach (sources[s])
      sources[s].set_random(duty);
  endtask

  task automatic stop_updates();
    int cycles;
    foreach (sources[s]) begin
      sources[s].mode = SOURCE_IDLE;
      sources[s].list.delete();
    end
    cycles = 0;
    while (upd_valid != '0) begin
      @(posedge clk);
      if (++cycles > 10000) begin
        fail("update ports never accepted the last update");
        return;
      end
    end
  endtask

  task automatic wait_sources(int limit = 40000);
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      @(posedge clk);
      busy = upd_valid != '0;
      foreach (sources[s])
        busy |= sources[s].mode != SOURCE_IDLE;
      if (++cycles > limit) begin
        fail("update lists not taken");
        return;
      end
    end while (busy);
  endtask

  // Reset pulses
  task automatic wait_core_up(int limit = 4000);
    int cycles;
    cycles = 0;
    while (!core_up) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("ready never rose after the core reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    note($sformatf("power-up reset, clk period %0.5f ns", clk_period));
    exp_ready_mode = READY_HIGH;
    cfg_out_ready_mode = READY_HIGH;
    if (!cfg_hold_active) begin
      cfg_hold_word = command_word(OP_READ_STATUS);
      cfg_hold_active = 1'b1;
    end
    foreach (sources[s])
      if (sources[s].mode == SOURCE_IDLE)
        sources[s].add(s[7:0], 24'(s + 1), 8'd1);
    wait_core(24);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_export_n = 1'b1;
    wait_core_up();
  endtask

  task automatic core_reset(int cycles, bit [31:0] first_command);
    cfg_hold_word = first_command;
    cfg_hold_active = 1'b1;
    cfg_hold_after_reset = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edges = 0;
    core_up = 1'b0;
    reset_since_header = 1'b1;
    note("core reset asserted");
    wait_core(cycles);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    note("core reset released");
    wait_core_up();
  endtask

  task automatic export_reset(int cycles);
    @(posedge clk_export);
    #(DRIVE_DELAY);
    rst_export_n = 1'b0;
    export_reset_active = 1'b1;
    export_reset_edges = 0;
    reset_since_header = 1'b1;
    reset_was_export = 1'b1;
    note($sformatf("export reset asserted, collector %s", frame_open ? "inside a frame" : "between frames"));
    repeat (cycles)
      @(posedge clk_export);
    #(DRIVE_DELAY);
    rst_export_n = 1'b1;
    for (int s = 0; s < SLICES; s++)
      skip_allowed[s] = pending[s].size() > 0;
    gap_window = 1'b1;
    note("export reset released");
  endtask

  task automatic wait_mid_frame(real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (!(frame_open && !reset_since_header && frame_beats.size() >= 2)) begin
      @(posedge clk_export);
      if ($realtime - start > limit_ns) begin
        fail("no frame in flight to cut");
        return;
      end
    end
  endtask

  // End of run
  task automatic finish_run();
    wait_commands();
    wait_done();
    exp_ready_mode = READY_HIGH;
    wait_export();
    wait_commands();
    if (frame_open && reset_since_header && reset_was_export && frame_epoch == core_resets) begin
      cut_total++;
      frames_cut++;
    end
    if (gap_window)
      fail("no frame followed the last export reset, so its losses cannot be counted");
    else if (drop_total != gap_total + cut_total)
      fail($sformatf("export resets lost %0d frames, %0d of them cut after the header, but the sequence numbers skip %0d",
                     drop_total, cut_total, gap_total));
    if (model.busy)
      fail("the run ended with a snapshot still in progress");
    if (records_checked + frames_cut == 0)
      fail("no frame reached the collector");
    note($sformatf("%0d snapshots (longest %0d cycles), %0d of %0d records checked in %0d frames, %0d frames cut, %0d responses checked",
                   snapshots_done, max_snapshot_cycles, records_checked, records_expected_total, frames_checked,
                   frames_cut, responses_checked));
    note($sformatf("%0d stream stops with staged frames checked", stops_checked));
    finished = 1'b1;
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  real watchdog_ns = 200000.0;
  initial begin
    #1;
    #(watchdog_ns);
    if (!finished) begin
      fail("watchdog expired");
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    end
  end

  always @(posedge clk)
    if (error_count > ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $fatal(1, "BENCH FAIL: %0d errors, run stopped", error_count);
    end

  // Tests

  // Slice numbers above the top's own fold onto its slices, so the eight-slice cases run on a smaller top too
  function automatic int fold(int slice);
    return slice % SLICES;
  endfunction

  function automatic void check_scan_share();
    for (int s = 0; s < SLICES; s++)
      if (offered_scan[s] > 0 && 100 * accepted_scan[s] < 75 * offered_scan[s])
        fail($sformatf("slice %0d accepted %0d of %0d updates offered during scans", s, accepted_scan[s],
                       offered_scan[s]));
  endfunction

  task automatic test_reset_core();
    int cut_before;
    set_all_random();
    power_up();

    // Settings that the reset must return to their reset values
    write_threshold(2, 1'b0, 2, 1'b0, 64'd5000);
    write_threshold(fold(6), 1'b0, 7, 1'b1, 64'd3);
    write_class(3, 1'b0, 17, 2);
    write_threshold(0, 1'b1, 0, 1'b0, 64'd0);
    wait_commands();
    wait_ns(500.0);

    // Cut a frame in the middle of a scan
    // The stream is stopped first, so the frame cannot finish before the core domain enters reset.
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 40;
    start_snapshot();
    wait_core(500);
    wait_mid_frame();
    exp_ready_mode = READY_LOW;
    cut_before = frames_cut;
    core_reset(20, command_word(OP_SNAPSHOT));
    exp_ready_mode = READY_HIGH;

    // The SNAPSHOT taken in the first cycle holds only the first updates
    wait_core(2);
    if (!done_expected)
      fail("SNAPSHOT not taken in the first cycle after the sweep");
    wait_done();
    note($sformatf("snapshot after the reset exported %0d records", snapshot_records));
    wait_export();
    if (frames_cut == cut_before)
      fail("the collector saw no frame cut by the core reset");

    // Read back the reset values
    send(command_word(OP_READ_STATUS));
    send(command_word(OP_READ_THRESHOLD, 2, 1'b0, 2, 1'b0));
    send(command_word(OP_READ_THRESHOLD, fold(6), 1'b0, 7, 1'b1));
    send(command_word(OP_READ_THRESHOLD, fold(5), 1'b0, 0, 1'b0));
    send(command_word(OP_READ_CLASS, 3, 1'b0, 0, 1'b0, 17));
    wait_commands();

    // Export every counter to check the swept last-exported values
    write_threshold(0, 1'b1, 0, 1'b0, 64'd0);
    wait_commands();
    take_snapshot();
    wait_export();

    // Reset again in a frame leaving at full rate, with a status read as the first command
    start_snapshot();
    wait_core(300);
    wait_mid_frame();
    core_reset(17, command_word(OP_READ_STATUS));
    wait_ns(300.0);
    take_snapshot();
    finish_run();
  endtask

  task automatic test_reset_export();
    set_all_random();
    power_up();
    write_threshold(0, 1'b1, 0, 1'b0, 64'd0);
    wait_commands();
    wait_ns(400.0);

    // Cut a frame while the scan runs, and keep configuring during the reset
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 60;
    start_snapshot();
    wait_core(300);
    wait_mid_frame();
    exp_ready_mode = READY_HIGH;
    send(command_word(OP_READ_STATUS));
    send(command_word(OP_READ_THRESHOLD, fold(4), 1'b0, 0, 1'b0));
    export_reset(20);
    wait_commands();

    // Fill staging, then cut another frame as the stream restarts
    exp_ready_mode = READY_LOW;
    wait_ns(1500.0);
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 70;
    wait_mid_frame();
    exp_ready_mode = READY_HIGH;
    export_reset(33);
    wait_done();
    wait_export();

    // The stream and its numbering go on
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 50;
    start_snapshot();
    wait_core(200);
    wait_mid_frame();
    exp_ready_mode = READY_HIGH;
    export_reset(16);
    wait_done();
    wait_ns(300.0);
    take_snapshot();
    finish_run();
  endtask

  // Back-to-back patterns on a hot counter: c c, c x c, c c c and more
  task automatic add_pipeline_patterns(int slice, int count);
    bit [7:0] hot;
    bit [7:0] same_bank;
    bit [7:0] other_bank;
    bit [7:0] sequence_list[$];
    hot = 8'(slice * 37 + 5);
    same_bank = hot + 8'd2;
    other_bank = hot + 8'd1;
    while (sequence_list.size() < count) begin
      case (rng.below(6))
        0: sequence_list = {sequence_list, hot, hot};
        1: sequence_list = {sequence_list, hot, same_bank, hot};
        2: sequence_list = {sequence_list, hot, hot, hot};
        3: sequence_list = {sequence_list, hot, other_bank, hot};
        4: sequence_list = {sequence_list, hot, same_bank, other_bank, hot};
        default: sequence_list.push_back(8'(rng.below(256)));
      endcase
    end
    foreach (sequence_list[i])
      sources[slice].add(sequence_list[i], sources[slice].random_bytes(), 8'(rng.below(256)));
  endtask

  task automatic test_pipeline();
    bit [7:0] order[$];
    bit [7:0] target;

    // Snapshot as the first command after power-up
    cfg_hold_word = command_word(OP_SNAPSHOT);
    cfg_hold_active = 1'b1;
    for (int s = 0; s < SLICES; s++)
      add_pipeline_patterns(s, 40);
    power_up();
    wait_done();
    wait_export();

    // Hot counter patterns without a scan, then under one
    note("back-to-back updates without a scan");
    for (int s = 0; s < SLICES; s++)
      add_pipeline_patterns(s, 600);
    wait_sources();
    take_snapshot();
    wait_export();
    note("back-to-back updates during a scan");
    for (int s = 0; s < SLICES; s++)
      add_pipeline_patterns(s, 1500);
    start_snapshot();
    wait_done();
    wait_sources();
    take_snapshot();
    wait_export();

    // First touch of every counter while the scan runs, twice over
    note("first-touch updates during a scan");
    for (int s = 0; s < SLICES; s++) begin
      order.delete();
      for (int i = 0; i < COUNTERS; i++)
        order.push_back(8'(i));
      if (s % 3 == 1)
        order.reverse();
      else if (s % 3 == 2)
        for (int i = COUNTERS - 1; i > 0; i--) begin
          int j;
          j = rng.below(i + 1);
          {order[i], order[j]} = {order[j], order[i]};
        end
      repeat (2)
        foreach (order[i])
          sources[s].add(order[i], sources[s].random_bytes(), 8'(1 + rng.below(255)));
    end
    start_snapshot();
    wait_done();
    wait_sources();
    take_snapshot();
    wait_export();

    // One counter per slice on every cycle, across the freeze and its own scan slot
    note("one counter hammered across the freeze and its scan slot");
    for (int s = 0; s < SLICES; s++) begin
      target = (s < 4) ? 8'(s * 85) : 8'(s * 41 + 1);
      for (int i = 0; i < 1500; i++)
        sources[s].add((s % 2 == 1 && i % 2 == 1) ? target + 8'd1 : target, 24'(rng.next()), 8'(rng.below(256)));
    end
    start_snapshot();
    wait_done();
    wait_sources();
    take_snapshot();
    finish_run();
  endtask


  // Place an update on a scripted edge, or on the next edge that is not a scan bubble
  function automatic int place(int slice, int edge_offset, bit [7:0] index, bit [23:0] bytes, bit [7:0] packets,
                               int bubble);
    int position;
    position = edge_offset;
    while ((position >= bubble && (position - bubble) % 4 == 0) || script[slice][position - 1][40] == 1'b0)
      position++;
    if (position != edge_offset)
      note($sformatf("slice %0d: edge %0d is taken, update placed on edge %0d", slice, edge_offset, position));
    script[slice][position - 1] = {1'b0, index, bytes, packets};
    return position;
  endfunction

  task automatic test_freeze();
    int bubble;
    int length;
    int edge_offset;
    bit [7:0] next_counter;
    power_up();

    // Find the first bubble edge after the SNAPSHOT
    take_snapshot();
    bubble = first_bubble[0];
    for (int s = 1; s < SLICES; s++)
      if (first_bubble[s] != bubble)
        fail($sformatf("slice %0d starts its scan slots on edge %0d, slice 0 on edge %0d", s, first_bubble[s], bubble));
    note($sformatf("first scan bubble on edge %0d after the SNAPSHOT", bubble));
    wait_export();
    if (bubble < 1) begin
      fail("slice 0 showed no scan bubble");
      bubble = 6;
    end

    // Values well before the SNAPSHOT
    sources[1].add(8'd0, 24'd5, 8'd1);
    sources[2].add(8'd0, 24'd5, 8'd1);
    sources[3].add(8'd1, 24'd5, 8'd1);
    sources[fold(4)].add(8'd1, 24'd5, 8'd1);
    sources[fold(5)].add(8'd2, 24'd7, 8'd1);
    sources[fold(6)].add(8'd2, 24'd7, 8'd1);
    sources[fold(7)].add(8'd200, 24'd9, 8'd1);
    wait_sources();
    wait_core(20);

    // Script every edge from the one after the SNAPSHOT's accepting edge
    length = bubble + 4 * 24;
    foreach (script[s]) begin
      script[s].delete();
      repeat (length)
        script[s].push_back({1'b1, 40'b0});
    end

    // Update on edge 3, the last one in the snapshot
    void'(place(0, 3, 8'd0, 24'd1, 8'd1, bubble));

    // Updates on the freeze edge and the next, after an earlier value
    void'(place(1, 4, 8'd0, 24'd1, 8'd1, bubble));
    void'(place(1, 5, 8'd0, 24'd1, 8'd1, bubble));

    // Updates on edge 3 and on edge 5, which copies the frozen value
    void'(place(2, 3, 8'd0, 24'd1, 8'd1, bubble));
    void'(place(2, 5, 8'd0, 24'd1, 8'd1, bubble));

    // Two updates to counter 1 after the first bubble, two edges apart and back to back
    void'(place(3, bubble + 1, 8'd1, 24'd1, 8'd1, bubble));
    void'(place(3, bubble + 3, 8'd1, 24'd1, 8'd1, bubble));
    void'(place(fold(4), bubble + 1, 8'd1, 24'd1, 8'd1, bubble));
    void'(place(fold(4), bubble + 2, 8'd1, 24'd1, 8'd1, bubble));

    // First touch of counter 2 two edges and one edge before its own bubble
    void'(place(fold(5), bubble + 8 - 2, 8'd2, 24'd1, 8'd1, bubble));
    void'(place(fold(6), bubble + 8 - 1, 8'd2, 24'd1, 8'd1, bubble));

    // Fill every other free edge after the freeze with first touches of counters the scan has not reached
    for (int s = 5; s <= 6; s++) begin
      next_counter = 8'd3;
      for (edge_offset = 4; edge_offset <= length; edge_offset++)
        if (!(edge_offset >= bubble && (edge_offset - bubble) % 4 == 0) && script[fold(s)][edge_offset - 1][40]) begin
          script[fold(s)][edge_offset - 1] = {1'b0, next_counter, 24'(rng.next()), 8'(rng.below(256))};
          next_counter++;
        end
    end

    // Counters two apart and three in a row in the middle of the scan
    edge_offset = bubble + 4 * 20;
    void'(place(fold(7), edge_offset + 1, 8'd200, 24'd1, 8'd1, bubble));
    void'(place(fold(7), edge_offset + 2, 8'd202, 24'd1, 8'd1, bubble));
    void'(place(fold(7), edge_offset + 3, 8'd200, 24'd2, 8'd1, bubble));
    void'(place(fold(7), edge_offset + 5, 8'd201, 24'd1, 8'd1, bubble));
    void'(place(fold(7), edge_offset + 6, 8'd201, 24'd2, 8'd1, bubble));
    void'(place(fold(7), edge_offset + 7, 8'd201, 24'd4, 8'd1, bubble));

    // Run the scripted snapshot, then the next to collect the later updates
    note("scripted updates around the freeze and the first scan slots");
    script_armed = 1'b1;
    take_snapshot();
    wait_sources();
    take_snapshot();
    finish_run();
  endtask

  // Byte thresholds of 2^27 in every class, with no packet threshold
  // Counters 208 + 2c and 209 + 2c of every slice take class c. The first ends one byte under the threshold, with every
  // lower bit set and bit 27 clear, and the second reaches it; every other counter of the class stays far under it. A
  // comparator that sees a delta bit at or above bit 27 set where it is clear exports a record that the model does
  // not expect.
  task automatic high_byte_thresholds();
    u64 threshold;
    int under;
    int at;
    threshold = 64'h0800_0000;
    note($sformatf("byte threshold 0x%0h in every class of every slice", threshold));
    for (int c = 0; c < THRESHOLD_CLASSES; c++) begin
      write_threshold(0, 1'b1, c, 1'b0, threshold);
      write_threshold(0, 1'b1, c, 1'b1, '1);
      write_class(0, 1'b1, 208 + 2 * c, c);
      write_class(0, 1'b1, 209 + 2 * c, c);
    end
    wait_commands();

    // Eight full increments and the rest
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < THRESHOLD_CLASSES; c++) begin
        under = 208 + 2 * c;
        at = 209 + 2 * c;
        for (int i = 0; i < 8; i++) begin
          sources[s].add(8'(under), 24'hFF_FFFF, 8'd0);
          sources[s].add(8'(at), 24'hFF_FFFF, 8'd0);
        end
        sources[s].add(8'(under), 24'd7, 8'd0);
        sources[s].add(8'(at), 24'd8, 8'd0);
      end
    wait_sources();
    note($sformatf("counter 208 of slice 0 holds 0x%0h bytes and counter 209 0x%0h since their last export",
                   model.slices[0].live_bytes[208] - model.slices[0].last_bytes[208],
                   model.slices[0].live_bytes[209] - model.slices[0].last_bytes[209]));
    take_snapshot();
  endtask

  task automatic test_threshold();
    u64 byte_levels[$];
    u64 packet_levels[$];
    int index;
    byte_levels = '{64'd0, 64'd1, 64'd500, 64'd5000, 64'd60000, 64'h10_0000, '1};
    packet_levels = '{64'd0, 64'd1, 64'd3, 64'd10, 64'd100, '1};
    power_up();

    // A byte class that counter 10 of slice 0 meets exactly every third interval, and counter 12 once
    write_threshold(0, 1'b0, 3, 1'b0, 64'd1200);
    write_threshold(0, 1'b0, 3, 1'b1, '1);
    write_class(0, 1'b0, 10, 3);
    write_class(0, 1'b0, 12, 3);

    // A packet class that counter 11 of slice 0 meets exactly every third interval
    write_threshold(0, 1'b0, 4, 1'b0, '1);
    write_threshold(0, 1'b0, 4, 1'b1, 64'd6);
    write_class(0, 1'b0, 11, 4);

    // Class 7 exports its counters at every snapshot, on every slice
    write_threshold(0, 1'b1, 7, 1'b0, 64'd0);
    write_class(0, 1'b1, 200, 7);

    // Class 5 holds counters 250 and 251 of every slice, for a write just before a snapshot
    write_class(0, 1'b1, 250, 5);
    write_class(0, 1'b1, 251, 5);

    // Random classes and thresholds elsewhere
    for (int s = 1; s < SLICES; s++) begin
      for (int c = 0; c < THRESHOLD_CLASSES - 1; c++) begin
        write_threshold(s, 1'b0, c, 1'b0, byte_levels[rng.below(byte_levels.size())]);
        write_threshold(s, 1'b0, c, 1'b1, packet_levels[rng.below(packet_levels.size())]);
      end
      for (int i = 0; i < 12; i++)
        write_class(s, 1'b0, 16 * i + s, rng.below(THRESHOLD_CLASSES));
    end
    write_threshold(0, 1'b1, 5, 1'b1, '1);
    wait_commands();

    // Read some of it back
    for (int s = 0; s < SLICES; s++) begin
      send(command_word(OP_READ_THRESHOLD, s, 1'b0, rng.below(THRESHOLD_CLASSES), 1'(rng.below(2))));
      send(command_word(OP_READ_CLASS, s, 1'b0, 0, 1'b0, 16 * rng.below(12) + s));
    end
    send(command_word(OP_READ_CLASS, 0, 1'b0, 0, 1'b0, 10));
    send(command_word(OP_READ_THRESHOLD, fold(7), 1'b1, 7, 1'b0));
    wait_commands();

    // Intervals of small updates, a snapshot after each
    for (int interval = 0; interval < 7; interval++) begin
      sources[0].add(8'd10, 24'd150, 8'd0);
      sources[0].add(8'd10, 24'd250, 8'd1);
      sources[0].add(8'd11, 24'd100, 8'd2);
      if (interval == 0)
        sources[0].add(8'd12, 24'd1199, 8'd0);
      if (interval == 4)
        sources[0].add(8'd12, 24'd1, 8'd0);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 30; i++) begin
          index = 16 * rng.below(12) + s;
          if (s == 0 && index >= 10 && index <= 12)
            continue;
          sources[s].add(8'(index), 24'(rng.below(3000)), 8'(rng.below(4)));
        end
      wait_sources();
      take_snapshot();
      note($sformatf("interval %0d: counter 10 of slice 0 holds 0x%0h bytes since its last export", interval,
                     model.slices[0].live_bytes[10] - model.slices[0].last_bytes[10]));
    end

    // Send a threshold write and a SNAPSHOT back to back, with deltas just under and at the new threshold
    for (int s = 0; s < SLICES; s++) begin
      sources[s].add(8'd250, 24'd999, 8'd0);
      sources[s].add(8'd251, 24'd1000, 8'd0);
    end
    wait_sources();
    write_threshold(0, 1'b1, 5, 1'b0, 64'd1000);
    send(command_word(OP_SNAPSHOT));
    send(command_word(OP_READ_THRESHOLD, 3, 1'b0, 5, 1'b0));
    wait_commands();
    wait_done();
    high_byte_thresholds();
    finish_run();
  endtask

  // Threshold and class commands to slice numbers the top does not have
  // The slice field keeps three bits on a smaller top. With bit 24 clear, each of these commands is answered
  // BAD_ARGUMENT, before BUSY and after the data words of WRITE_THRESHOLD, and a read is refused whatever bit 24
  // holds. A read of the slice that the number would reach without its high bit follows each one. A write with bit 24
  // set ignores the field and reaches every slice, or is BUSY during a scan.
  task automatic absent_slice_commands(bit during_scan);
    int absent [4];
    int bad_class;
    int all_class;
    int bad_counter;
    int all_counter;
    if (model.busy != during_scan)
      fail($sformatf("the top is %s before the commands to absent slices", model.busy ? "busy" : "idle"));
    for (int j = 0; j < 4; j++)
      absent[j] = SLICES + (j + int'(during_scan)) % (8 - SLICES);
    bad_class = 9 + int'(during_scan);
    all_class = 13 + int'(during_scan);
    bad_counter = 40 + int'(during_scan);
    all_counter = 44 + int'(during_scan);
    note($sformatf("commands to slices %0d, %0d, %0d and %0d while %s", absent[0], absent[1], absent[2], absent[3],
                   during_scan ? "busy" : "idle"));

    // One of each, with bit 24 clear
    write_threshold(absent[0], 1'b0, bad_class, 1'b1, 64'h0BAD_0000_0000_0000 + u64'(absent[0]));
    send(command_word(OP_READ_THRESHOLD, fold(absent[0]), 1'b0, bad_class, 1'b1));
    write_class(absent[1], 1'b0, bad_counter, 11);
    send(command_word(OP_READ_CLASS, fold(absent[1]), 1'b0, 0, 1'b0, bad_counter));
    send(command_word(OP_READ_THRESHOLD, absent[2], 1'b0, bad_class, 1'b1));
    send(command_word(OP_READ_THRESHOLD, fold(absent[2]), 1'b0, bad_class, 1'b1));
    send(command_word(OP_READ_CLASS, absent[3], 1'b0, 0, 1'b0, bad_counter));
    send(command_word(OP_READ_CLASS, fold(absent[3]), 1'b0, 0, 1'b0, bad_counter));

    // Reads with bit 24 set, and the commands that ignore the field
    send(command_word(OP_READ_THRESHOLD, absent[1], 1'b1, bad_class, 1'b0));
    send(command_word(OP_READ_STATUS, absent[2]));
    send(command_word(OP_READ_CLASS, absent[3], 1'b1, 0, 1'b0, bad_counter));
    if (during_scan)
      send(command_word(OP_SNAPSHOT, absent[0]));

    // Writes to all slices
    write_threshold(absent[2], 1'b1, all_class, 1'b0, 64'h0A11_0000_0000_0000 + u64'(absent[2]));
    write_class(absent[3], 1'b1, all_counter, 12);
    send(command_word(OP_READ_STATUS, absent[1]));
    wait_commands();
    if (during_scan && !model.busy)
      fail("the scan ended before the commands to absent slices were answered");

    // Every slice keeps its registers, apart from the writes to all slices
    for (int s = 0; s < SLICES; s++) begin
      send(command_word(OP_READ_THRESHOLD, s, 1'b0, bad_class, 1'b1));
      send(command_word(OP_READ_THRESHOLD, s, 1'b0, all_class, 1'b0));
      send(command_word(OP_READ_CLASS, s, 1'b0, 0, 1'b0, bad_counter));
      send(command_word(OP_READ_CLASS, s, 1'b0, 0, 1'b0, all_counter));
    end
    wait_commands();
    note($sformatf("registers of slices 0 to %0d read back, %0d responses checked so far", SLICES - 1,
                   responses_checked));
  endtask

  task automatic test_config();
    cfg_gap_percent = 30;
    power_up();
    cfg_out_ready_mode = READY_RANDOM;
    cfg_out_ready_percent = 60;

    // Unknown opcodes take one word
    send(command_word(4'h0));
    send(command_word(4'h7, 3, 1'b1, 2, 1'b1, 77));
    send(command_word(4'h8));
    send(command_word(4'hF, 7, 1'b0, 15));

    // Classes out of range change nothing
    if (THRESHOLD_CLASSES < 16) begin
      write_threshold(2, 1'b0, THRESHOLD_CLASSES, 1'b0, 64'h1234);
      write_threshold(0, 1'b1, 15, 1'b1, 64'h99);
      send(command_word(OP_READ_THRESHOLD, 1, 1'b0, THRESHOLD_CLASSES + 1, 1'b1));
      write_class(fold(4), 1'b0, 33, THRESHOLD_CLASSES);
      write_class(fold(4), 1'b1, 34, 15);
    end
    send(command_word(OP_READ_THRESHOLD, 2, 1'b0, 0, 1'b0));
    send(command_word(OP_READ_THRESHOLD, 0, 1'b0, 7, 1'b1));
    send(command_word(OP_READ_CLASS, fold(4), 1'b0, 0, 1'b0, 33));
    send(command_word(OP_READ_CLASS, fold(4), 1'b0, 0, 1'b0, 34));

    // A write to all slices is answered once and reaches each
    write_threshold(0, 1'b1, 5, 1'b1, 64'hDEAD_BEEF_0123_4567);
    write_class(fold(6), 1'b0, 255, 7);
    for (int s = 0; s < SLICES; s++)
      send(command_word(OP_READ_THRESHOLD, s, 1'b0, 5, 1'b1));
    send(command_word(OP_READ_CLASS, fold(6), 1'b0, 0, 1'b0, 255));
    send(command_word(OP_READ_CLASS, fold(5), 1'b0, 0, 1'b0, 255));
    wait_commands();

    // Slice numbers the top does not have, idle and then during a scan
    if (SLICES < 8) begin
      absent_slice_commands(1'b0);
      start_snapshot();
      absent_slice_commands(1'b1);
      wait_done();
    end

    // Writes and a second SNAPSHOT during the scan, with updates on two cycles in three
    set_all_random(67);
    wait_ns(300.0);
    start_snapshot();
    wait_core(100);
    note("commands during the scan");
    write_threshold(3, 1'b0, 1, 1'b0, 64'd77);
    write_class(2, 1'b1, 9, 5);
    send(command_word(OP_SNAPSHOT));
    send(command_word(OP_READ_THRESHOLD, 3, 1'b0, 1, 1'b0));
    send(command_word(OP_READ_CLASS, 2, 1'b0, 0, 1'b0, 9));
    send(command_word(OP_READ_STATUS));
    wait_commands();

    // Keep three-word reads coming while the done status is due
    while (done_expected) begin
      if (cfg_queue.size() < 2)
        send(command_word(OP_READ_THRESHOLD, rng.below(SLICES), 1'b0, rng.below(THRESHOLD_CLASSES), 1'(rng.below(2))));
      @(posedge clk);
    end
    wait_commands();
    wait_export();

    // Hold the done status back while the records leave, so the top stays busy
    note("commands while the done status is held back");
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 25;
    start_snapshot();
    wait_core(900);
    cfg_out_ready_mode = READY_LOW;
    wait_core(400);
    send(command_word(OP_SNAPSHOT));
    send(command_word(OP_READ_STATUS));
    write_class(1, 1'b0, 3, 6);
    wait_core(100);
    cfg_out_ready_mode = READY_RANDOM;
    wait_done();
    wait_commands();
    status_after_done();
    cfg_out_ready_mode = READY_RANDOM;

    // A new snapshot may start while the last one's records are still leaving
    note($sformatf("%0d frames still to leave when the next SNAPSHOT is sent", frames_pending()));
    take_snapshot();
    wait_commands();

    // Writes are taken again once the top is idle
    write_threshold(3, 1'b0, 1, 1'b0, 64'd77);
    write_class(2, 1'b1, 9, 5);
    send(command_word(OP_READ_THRESHOLD, 3, 1'b0, 1, 1'b0));
    send(command_word(OP_READ_CLASS, fold(7), 1'b0, 0, 1'b0, 9));
    send(command_word(OP_READ_STATUS));
    finish_run();
  endtask

  // Take a snapshot that staging has room for, held to the snapshot bound
  // A scan still running after the watch has stopped with room to spare. The stream is then opened so that the scan
  // can finish and the run can go on to its end checks.
  task automatic snapshot_with_room(int watch_cycles, output bit stopped);
    start_snapshot();
    wait_done(watch_cycles);
    stopped = done_expected;
    if (stopped) begin
      note($sformatf("scan stopped with staging room to spare, stream opened after %0d cycles", watch_cycles));
      exp_ready_mode = READY_HIGH;
      wait_done(60000);
    end else if (snapshot_cycles > SNAPSHOT_CYCLE_LIMIT) begin
      fail($sformatf("snapshot took %0d cycles with staging room to spare, over %0d", snapshot_cycles,
                     SNAPSHOT_CYCLE_LIMIT));
    end
  endtask

  // Give counters first to 255 of every slice one large update, so that each variable record takes six bytes
  // A variable frame of zero deltas is short enough to leave staging whole into the merge buffers while the stream is
  // stopped, so such frames would not stay staged.
  task automatic load_counters(int first);
    for (int s = 0; s < SLICES; s++)
      for (int i = first; i < COUNTERS; i++)
        sources[s].add(8'(i), 24'hFF_FFFF, 8'hFF);
    wait_sources();
  endtask

  // Load every counter of every slice for records that overflow staging
  // Two updates of 0xFFFFFF bytes and 0xFF packets make a variable record of 8 bytes. The first counter of each
  // sixteen takes 257, for a 9-byte record with a five-byte byte delta, so each frame holds 129 bytes and takes five
  // staging rows, 80 for a slice that passes every counter. Base records take 18 bytes whatever the deltas.
  task automatic load_long_records();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < COUNTERS; i++)
        repeat ((i % FRAME_RECORDS == 0) ? 257 : 2)
          sources[s].add(8'(i), 24'hFF_FFFF, 8'hFF);
    wait_sources();
  endtask

  // Check that only the loaded slice is still scanning, waiting on staging
  function automatic void check_waiting_scan(int loaded);
    longint slots;
    for (int s = 0; s < SLICES; s++) begin
      slots = ready_low_cycles[s] - slots_at_accept[s];
      if (s == loaded && slots >= COUNTERS)
        fail($sformatf("slice %0d finished its scan with the stream stopped, so its records fit in staging", s));
      else if (s != loaded && slots != COUNTERS)
        fail($sformatf("slice %0d took %0d scan slots while slice %0d waited, expected %0d", s, slots, loaded,
                       COUNTERS));
    end
    note($sformatf("slice %0d waits after %0d scan slots, every other slice has finished", loaded,
                   ready_low_cycles[loaded] - slots_at_accept[loaded]));
  endfunction

  task automatic test_backpressure();
    longint low_before [SLICES];
    int south;
    bit stopped;
    south = SLICES / 2;
    set_all_random();
    power_up();
    write_threshold(0, 1'b1, 0, 1'b0, 64'd0);
    wait_commands();
    wait_ns(300.0);

    // Stop the stream until staging fills and the scans wait
    exp_ready_mode = READY_LOW;
    start_snapshot();
    wait_ns(2500.0);
    foreach (low_before[s])
      low_before[s] = ready_low_cycles[s];
    wait_ns(1000.0);
    for (int s = 0; s < SLICES; s++)
      note($sformatf("slice %0d took %0d scan slots in the last 1000 ns of the stop", s,
                     ready_low_cycles[s] - low_before[s]));

    // Let the scan finish with exp_ready toggling
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 50;
    wait_done(60000);

    // Start the next snapshot while staging still holds records, with a beat now and then
    note($sformatf("%0d frames still to leave when the next SNAPSHOT is sent", frames_pending()));
    exp_ready_percent = 5;
    start_snapshot();
    wait_ns(3000.0);
    exp_ready_mode = READY_HIGH;
    wait_done(60000);
    wait_export(60000.0);
    check_scan_share();

    // Load one slice at a time with the stream stopped
    // The other slices finish their scans during the stop, and the done status must wait for the loaded one. Each
    // loaded slice exports every counter, so no delta is left pending once every slice has had its turn.
    note("one slice loaded at a time, stream stopped");
    stop_updates();
    write_threshold(0, 1'b1, 0, 1'b0, '1);
    write_threshold(0, 1'b1, 0, 1'b1, '1);
    for (int s = 0; s < SLICES; s++) begin
      write_threshold(s, 1'b0, 0, 1'b0, 64'd0);
      wait_commands();
      exp_ready_mode = READY_LOW;
      start_snapshot();
      wait_core(1200);
      exp_ready_mode = READY_HIGH;
      wait_done(60000);
      wait_export(60000.0);
      write_threshold(s, 1'b0, 0, 1'b0, '1);
    end

    // Hold the last beat of a one-record frame at the port of the south slice of column 0, behind the frames of slice 0
    note($sformatf("slice %0d holds the last beat of a frame with the stream stopped", south));
    write_threshold(0, 1'b1, 0, 1'b0, 64'd1);
    write_threshold(0, 1'b1, 0, 1'b1, 64'd1);
    wait_commands();
    exp_ready_mode = READY_LOW;
    for (int i = 0; i < 96; i++)
      sources[0].add(8'(i), 24'd1, 8'd1);
    sources[south].add(8'd0, 24'd1, 8'd1);
    wait_sources();
    take_snapshot();

    // Stage seven full frames and two records of that slice, the last two closing the scan
    // The slice cannot start its next frame while that beat waits, so no row is read before staging is full.
    note($sformatf("slice %0d fills its staging with seven frames and two records", south));
    for (int i = 142; i < COUNTERS; i++)
      sources[south].add(8'(i), 24'd1, 8'd1);
    wait_sources();
    start_snapshot();
    wait_core(1700);
    exp_ready_mode = READY_HIGH;
    wait_done(60000);
    wait_export(60000.0);

    // Stage a one-record frame a slice at each of twelve snapshots, stream stopped
    // Only counter 0 of each slice passes, and each frame takes one staging row, so no scan has cause to wait.
    note("twelve snapshots of one record a slice, stream stopped");
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      for (int kind = 0; kind < 2; kind++)
        if (c == 1)
          write_threshold(0, 1'b1, c, 1'(kind), 64'd0);
        else
          write_threshold(0, 1'b1, c, 1'(kind), '1);
    write_class(0, 1'b1, 0, 1);
    wait_commands();
    cfg_out_ready_mode = READY_HIGH;
    exp_ready_mode = READY_LOW;
    for (int i = 0; i < 12; i++) begin
      snapshot_with_room(5000, stopped);
      if (stopped)
        break;
    end
    note($sformatf("%0d frames staged", frames_pending()));
    repeat (2 * STOP_EDGES)
      @(posedge clk_export);
    exp_ready_mode = READY_HIGH;
    wait_export(60000.0);

    // Stage counters 156 to 255 of each slice, stream stopped
    note("six full frames and one of four records a slice, stream stopped");
    write_class(0, 1'b1, 0, 0);
    for (int i = 156; i < COUNTERS; i++)
      write_class(0, 1'b1, i, 1);
    wait_commands();
    load_counters(156);
    exp_ready_mode = READY_LOW;
    snapshot_with_room(5000, stopped);

    // Add counters 252 to 255 with a beat now and then
    // The watch is long enough for a scan that waits on the slow stream to finish and be judged on its cycles.
    note("four more records a slice, a beat now and then");
    for (int i = 156; i < 252; i++)
      write_class(0, 1'b1, i, 0);
    wait_commands();
    exp_ready_mode = READY_RANDOM;
    exp_ready_percent = 5;
    snapshot_with_room(20000, stopped);
    exp_ready_mode = READY_HIGH;
    wait_export(60000.0);

    // Stage counters 159 to 255 of each slice, stream stopped
    note("six full frames and a one-record frame a slice, stream stopped");
    for (int i = 159; i < 252; i++)
      write_class(0, 1'b1, i, 1);
    wait_commands();
    load_counters(159);
    exp_ready_mode = READY_LOW;
    snapshot_with_room(5000, stopped);

    // Scan again with no counter passing
    note("snapshot with nothing to stage behind those frames");
    write_threshold(0, 1'b1, 1, 1'b0, '1);
    write_threshold(0, 1'b1, 1, 1'b1, '1);
    wait_commands();
    snapshot_with_room(5000, stopped);
    repeat (2 * STOP_EDGES)
      @(posedge clk_export);
    exp_ready_mode = READY_HIGH;
    wait_export(60000.0);

    // Overflow the staging of one slice at a time, stream stopped
    // Every slice is loaded at once, and no class passes on a slice until its turn. The loaded slice must still be
    // scanning when every other slice has finished, so the done status must wait for it in either format. The stream
    // is stopped again as each done status arrives, to leave the last slice's frames in the merge path. An empty path
    // takes enough beats of variable frames for a slice of the far column to finish its scan.
    note("one slice at a time overflows its staging, stream stopped");
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      for (int kind = 0; kind < 2; kind++)
        write_threshold(0, 1'b1, c, 1'(kind), '1);
    wait_commands();
    load_long_records();
    exp_ready_mode = READY_LOW;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < THRESHOLD_CLASSES; c++)
        write_threshold(s, 1'b0, c, 1'b0, 64'd0);
      wait_commands();
      start_snapshot();
      wait_core(1200);
      check_waiting_scan(s);
      exp_ready_mode = READY_HIGH;
      wait_done(60000);
      exp_ready_mode = READY_LOW;
      for (int c = 0; c < THRESHOLD_CLASSES; c++)
        write_threshold(s, 1'b0, c, 1'b0, '1);
    end
    exp_ready_mode = READY_HIGH;
    wait_export(60000.0);
    finish_run();
  endtask

  task automatic test_merge();
    set_all_random();
    power_up();

    // No slice passes, except all of slice 1 and counter 0 of slice 0
    write_threshold(0, 1'b1, 0, 1'b0, '1);
    write_threshold(0, 1'b1, 0, 1'b1, '1);
    write_threshold(1, 1'b0, 0, 1'b0, 64'd0);
    write_threshold(0, 1'b0, 1, 1'b0, 64'd0);
    write_class(0, 1'b0, 0, 1);
    wait_commands();
    wait_ns(500.0);

    repeat (2) begin
      start_snapshot();
      wait_done();

      // Stop the stream with the frames staged
      exp_ready_mode = READY_LOW;
      repeat (2 * STOP_EDGES)
        @(posedge clk_export);
      exp_ready_mode = READY_HIGH;
      if (snapshot_records != COUNTERS + 1)
        fail($sformatf("merge case expects %0d records, model has %0d", COUNTERS + 1, snapshot_records));
      if (snapshot_cycles > SNAPSHOT_CYCLE_LIMIT)
        fail($sformatf("snapshot took %0d cycles with the stream open, over %0d", snapshot_cycles,
                       SNAPSHOT_CYCLE_LIMIT));
      wait_export();
    end
    check_scan_share();
    finish_run();
  endtask

  function automatic bit [3:0] class_pattern(int index);
    return 4'(index >> 4) ^ 4'(index);
  endfunction

  function automatic u64 threshold_pattern(int slice, int class_id, bit kind);
    u64 value;
    value = rng.next();
    value[63:56] = {4'hC, 4'(slice)};
    value[31:20] = {4'(slice), 4'(class_id), 3'b0, kind};
    return value;
  endfunction

  // Give every slice two passing counters, the second one counter 255
  // The frame then closes on a record that spills into a second row, whose write keeps the drain from reading.
  task automatic add_two_records();
    for (int s = 0; s < SLICES; s++) begin
      sources[s].add(8'(3 * s + 1), 24'(100 + s), 8'd1);
      sources[s].add(8'd255, 24'(200 + s), 8'd2);
    end
  endtask

  // Four more passing counters between the two, for variable records
  // Variable records of the two counters share one row. These four take 6, 6, 6 and 7 bytes, so counter 255 starts
  // at byte 29 of the row and the frame closes on a record that spills into a second row in either format. Only the
  // first frame after a reset finds the drain as the reset left it.
  task automatic add_row_spill_records();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 4; i++)
        sources[s].add(8'(100 + i), 24'h01_0000 + 24'(16 * s + i), 8'd1);
      sources[s].add(8'd103, 24'd0, 8'd255);
    end
  endtask

  task automatic read_all_thresholds();
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < THRESHOLD_CLASSES; c++)
        for (int kind = 0; kind < 2; kind++)
          send(command_word(OP_READ_THRESHOLD, s, 1'b0, c, 1'(kind)));
    wait_commands(100000);
  endtask

  // Send a READ_STATUS while the done status waits in the output register
  // The SNAPSHOT has no response of its own, so the channel is open for the READ_STATUS. Its word is built when it is
  // first offered, after the done status, and must not show the top busy.
  task automatic status_after_done();
    int cycles;
    bit [31:0] done;
    bit [31:0] status;
    note("READ_STATUS behind a held done status");
    start_snapshot();
    cfg_out_ready_mode = READY_LOW;

    // Wait for the done status to be offered and held
    cycles = 0;
    while (!(cfg_out_valid === 1'b1 && is_done_word(cfg_out_data))) begin
      @(posedge clk);
      if (++cycles > 40000) begin
        fail("no done status offered");
        return;
      end
    end
    note($sformatf("done status 0x%08h offered with cfg_out_ready low", cfg_out_data));

    // Have the READ_STATUS accepted behind it
    response_log.delete();
    log_responses = 1'b1;
    send(command_word(OP_READ_STATUS));
    cycles = 0;
    while (cfg_queue.size() > 0 || cfg_in_valid) begin
      @(posedge clk);
      if (++cycles > 1000) begin
        fail("READ_STATUS not accepted while the done status was held");
        return;
      end
    end
    wait_core(20);
    if (cfg_out_valid !== 1'b1 || !is_done_word(cfg_out_data))
      fail("the done status was not held in the output register");

    // Release the channel and check the order and contents
    cfg_out_ready_mode = READY_HIGH;
    wait_done();
    wait_commands();
    log_responses = 1'b0;
    if (response_log.size() != 2) begin
      fail($sformatf("%0d responses after the release, expected the done status and the status word",
                     response_log.size()));
    end else begin
      done = response_log[0];
      status = response_log[1];
      note($sformatf("responses in order: 0x%08h, 0x%08h", done, status));
      if (!is_done_word(done))
        fail($sformatf("first response 0x%08h is not the done status", done));
      if (status[31:24] != {OP_READ_STATUS, STATUS_OK})
        fail($sformatf("second response 0x%08h is not a status word", status));
      if (status[17])
        fail($sformatf("status word 0x%08h shows the top busy after the done status", status));
      if (status[15:0] != done[15:0])
        fail($sformatf("status word 0x%08h names snapshot %0d, the done status %0d", status, status[15:0],
                       done[15:0]));
    end
  endtask

  task automatic test_registers();
    int picked;
    add_two_records();
    add_row_spill_records();
    power_up();
    note("first snapshot after power-up, six records a slice");
    take_snapshot();
    wait_export();

    // Write and read back every threshold
    // Each is read twice, because a read that disturbs a register shows only on the next read.
    note("every threshold written, then read back twice");
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < THRESHOLD_CLASSES; c++)
        for (int kind = 0; kind < 2; kind++)
          write_threshold(s, 1'b0, c, 1'(kind), threshold_pattern(s, c, 1'(kind)));
    wait_commands(100000);
    repeat (2)
      read_all_thresholds();

    // Write the class of every counter in index order
    // A write that also lands in an earlier entry leaves it holding a later counter's class.
    note("class of every counter written");
    for (int i = 0; i < COUNTERS; i++)
      write_class(0, 1'b1, i, class_pattern(i));
    wait_commands(100000);
    picked = rng.below(SLICES);
    note($sformatf("class map of slice %0d read back", picked));
    for (int i = 0; i < COUNTERS; i++)
      send(command_word(OP_READ_CLASS, picked, 1'b0, 0, 1'b0, i));
    wait_commands(100000);

    // Read back the other slices
    // Variable records carry no class, and every counter passes in the snapshot below, so a class that lands in a
    // wrong entry shows only on a read. A write that also lands in another group of eight leaves that group holding
    // the classes of counters 248 to 255.
    note("class maps of the other slices read back");
    for (int s = 0; s < SLICES; s++) begin
      if (s == picked)
        continue;
      for (int i = 0; i < COUNTERS; i++)
        send(command_word(OP_READ_CLASS, s, 1'b0, 0, 1'b0, i));
    end
    wait_commands(100000);

    // Export every counter, each record carrying its class
    note("every counter exported with its class");
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      write_threshold(0, 1'b1, c, 1'b0, 64'd0);
    wait_commands();
    take_snapshot();
    wait_export();

    // Leave write data in every slice, then reset for one edge
    // Only a reset of one edge finds the last write data still held in the slices.
    write_class(0, 1'b1, 77, 11);
    wait_commands();
    core_reset(1, command_word(OP_READ_STATUS));
    note("first snapshot after the one-edge reset, six records a slice");
    add_two_records();
    add_row_spill_records();
    wait_sources();
    take_snapshot();
    wait_export();

    // Check the class map and thresholds after the reset
    note("class map and thresholds after the reset");
    write_threshold(0, 1'b1, 0, 1'b0, 64'd0);
    wait_commands();
    take_snapshot();
    wait_export();
    write_threshold(0, 1'b1, 0, 1'b0, 64'd1);
    wait_commands();
    read_all_thresholds();
    finish_run();
  endtask

  task automatic test_workload();
    u64 deltas[$];
    u64 threshold;
    int lowest;
    realtime full_load_start;
    realtime full_load_end;
    realtime idle_start;
    realtime idle_end;
    int scan_pct;
    int outside_pct;

    set_all_random();
    power_up();
    full_load_start = $realtime;

    // Pass on bytes only, at a threshold that about a third of the counters reach
    write_threshold(0, 1'b1, 0, 1'b1, '1);
    wait_ns(2000.0);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < COUNTERS; i++)
        deltas.push_back(model.slices[s].pending_bytes(i));
    deltas.sort();
    threshold = deltas[deltas.size() * 67 / 100];
    note($sformatf("byte threshold 0x%0h", threshold));
    write_threshold(0, 1'b1, 0, 1'b0, threshold);
    wait_commands();

    start_snapshot();
    wait_done();
    note($sformatf("%0d of %0d counters passed", snapshot_records, SLICES * COUNTERS));
    wait_export();
    full_load_end = $realtime;

    // Run the idle window
    stop_updates();
    wait_ns(50.0);
    idle_start = $realtime;
    quiet_window = 1'b1;
    wait_ns(3000.0);
    quiet_window = 1'b0;
    idle_end = $realtime;

    // Report the figures
    scan_pct = 100;
    for (int s = 0; s < SLICES; s++) begin
      if (offered_scan[s] == 0)
        continue;
      lowest = int'(100 * accepted_scan[s] / offered_scan[s]);
      if (lowest < scan_pct)
        scan_pct = lowest;
    end
    outside_pct = (offered_outside == 0) ? 0 : int'(100 * accepted_outside / offered_outside);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    $display("FIGURE update_accept_pct %0d", outside_pct);
    $display("FIGURE scan_update_accept_pct %0d", scan_pct);
    $display("FIGURE full_load_start_ns %0d", longint'(full_load_start));
    $display("FIGURE full_load_end_ns %0d", longint'(full_load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (snapshot_cycles < 0 || snapshot_cycles > SNAPSHOT_CYCLE_LIMIT)
      fail($sformatf("snapshot_cycles %0d is over %0d", snapshot_cycles, SNAPSHOT_CYCLE_LIMIT));
    if (outside_pct != 100)
      fail($sformatf("update_accept_pct %0d is under 100", outside_pct));
    if (scan_pct < 75)
      fail($sformatf("scan_update_accept_pct %0d is under 75", scan_pct));
    finish_run();
  endtask

  initial begin
    #0.01;
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Check the model's CRC against its check value
    begin
      byte_string check;
      string text;
      text = "123456789";
      foreach (text[i])
        check.push_back(text[i]);
      if (crc32(check) !== 32'hCBF43926)
        fail("model CRC-32 check value");
    end

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_export": test_reset_export();
      "pipeline": test_pipeline();
      "freeze": test_freeze();
      "threshold": test_threshold();
      "config": test_config();
      "backpressure": test_backpressure();
      "merge": test_merge();
      "registers": test_registers();
      default: begin
        $fatal(1, "BENCH FAIL: unknown test %s", test_name);
      end
    endcase
  end

endmodule
