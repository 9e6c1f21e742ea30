// Slice testbench

`timescale 1ns/1ps

module tb_slice;

  import cse_ref_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int ERROR_LIMIT = 20;
  localparam int POWER_UP_EDGES = 16;
  localparam int PORT_STOP_EDGE = 6;
  localparam int SWEEP_LIMIT = 300;
  localparam int READY_RISE_CYCLES = 2;
  localparam int SLOT_CYCLES = 4;
  localparam int READ_LATENCY = 2;
  localparam int DRAIN_LOW_LIMIT = 3;
  localparam int STAGING_ROWS = 64;
  localparam int ROW_BYTES = 32;
  localparam int IN_FLIGHT_ROWS = 4;
  localparam int SLOTS_FROM_EMPTY = 113;
  localparam int SNAPSHOT_CYCLE_LIMIT = 1040;
  localparam int FIRST_SNAPSHOT_CYCLE = 3;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_LIST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_HOLD_LAST = 4;

  localparam int PHASE_POWER = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_SWEEP = 2;
  localparam int PHASE_UP = 3;

  // Clock
  real clk_period = 0.88889;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic upd_valid = 1'b0;
  wire upd_ready;
  logic [7:0] upd_index = '0;
  logic [23:0] upd_bytes = '0;
  logic [7:0] upd_packets = '0;
  logic snap_start = 1'b0;
  wire snap_done;
  wire sweep_busy;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire drain_valid;
  logic drain_ready = 1'b0;
  wire [127:0] drain_data;
  wire drain_last;

  cse_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_index   (upd_index),
    .upd_bytes   (upd_bytes),
    .upd_packets (upd_packets),
    .snap_start  (snap_start),
    .snap_done   (snap_done),
    .sweep_busy  (sweep_busy),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last)
  );

  // Update stimulus
  class update_source;
    int mode;
    int duty;
    bit [40:0] list[$];
    cse_random rng;

    function new(cse_random rng);
      this.rng = rng;
      mode = SOURCE_IDLE;
      duty = 100;
    endfunction

    function void set_random(int duty = 100);
      list.delete();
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
      return value[23:0] >> rng.below(25);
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

  typedef struct {
    bit idle;
    bit write;
    bit [9:0] address;
    bit [31:0] data;
  } access_t;

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  bit finished = 1'b0;
  cse_random rng;
  cse_slice_model model;
  update_source source;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Monitor state
  longint cycle = 0;
  int phase = PHASE_POWER;
  int edges_in_reset = 0;
  int release_cycles = 0;
  int sweep_fall = -1;
  int resets_seen = 0;

  // Snapshot state
  bit busy = 1'b0;
  longint start_cycle = 0;
  int slots = 0;
  longint last_slot_cycle = 0;
  int first_bubble = -1;
  int snapshot_number = 0;
  int done_count = 0;
  int snapshots_started = 0;
  int snapshots_done = 0;
  int snapshot_cycles = -1;
  int max_snapshot_cycles = -1;
  int snapshot_records = 0;
  bit passing [COUNTERS];
  int committed = 0;
  bit staging_empty_at_start = 1'b0;
  bit drained_since_start = 1'b0;
  bit wait_checked = 1'b0;

  // Update figures
  longint offered_outside = 0;
  longint accepted_outside = 0;
  longint offered_scan = 0;
  longint accepted_scan = 0;

  // Register access state
  access_t access_queue[$];
  longint read_due[$];
  bit [31:0] read_expected[$];
  bit [9:0] read_address[$];
  int reads_checked = 0;

  // Drain state
  cse_frame due_frames[$];
  int due_ordinal[$];
  int run_format = -1;
  bit in_frame = 1'b0;
  int beat_number = 0;
  bit [127:0] payload_beats[$];
  bit stalled = 1'b0;
  bit [128:0] stalled_beat = '0;
  int low_run = 0;
  bit valid_seen = 1'b0;
  int frames_checked = 0;
  int records_checked = 0;
  int records_expected = 0;
  int frames_cut = 0;

  // Driver controls
  bit upd_taken = 1'b0;
  bit snap_request = 1'b0;
  int snap_countdown = -1;
  int drain_mode = READY_HIGH;
  int drain_percent = 50;
  bit quiet = 1'b0;

  // Register model
  function automatic bit threshold_address(bit [9:0] address);
    return !address[9] && address[8:6] == 3'd0;
  endfunction

  function automatic bit class_address(bit [9:0] address);
    return address[9] && !address[8];
  endfunction

  function automatic bit [31:0] register_value(bit [9:0] address);
    u64 value;
    if (threshold_address(address)) begin
      value = address[1] ? model.threshold_packets[address[5:2]] : model.threshold_bytes[address[5:2]];
      return address[0] ? value[63:32] : value[31:0];
    end
    if (class_address(address))
      return {28'd0, model.class_map[address[7:0]]};
    return '0;
  endfunction

  function automatic void register_write(bit [9:0] address, bit [31:0] data);
    u64 value;
    if (threshold_address(address)) begin
      value = address[1] ? model.threshold_packets[address[5:2]] : model.threshold_bytes[address[5:2]];
      if (address[0])
        value[63:32] = data;
      else
        value[31:0] = data;
      if (address[1])
        model.threshold_packets[address[5:2]] = value;
      else
        model.threshold_bytes[address[5:2]] = value;
    end else if (class_address(address)) begin
      model.class_map[address[7:0]] = data[3:0];
    end
  endfunction

  // Clear the expectations as the slice enters reset
  function automatic void reset_entered();
    model.reset();
    busy = 1'b0;
    snapshot_number = 0;
    done_count = 0;
    if (in_frame || due_frames.size() > 0)
      frames_cut++;
    due_frames.delete();
    due_ordinal.delete();
    in_frame = 1'b0;
    stalled = 1'b0;
    low_run = 0;
    read_due.delete();
    read_expected.delete();
    read_address.delete();
    snap_request = 1'b0;
    snap_countdown = -1;
    phase = PHASE_RESET;
    edges_in_reset = 0;
    sweep_fall = -1;
    resets_seen++;
  endfunction

  // Freeze the model and queue the frames of the snapshot
  function automatic void freeze_now();
    cse_frame produced[$];
    model.freeze();
    for (int i = 0; i < COUNTERS; i++)
      passing[i] = model.passes(i);
    staging_empty_at_start = due_frames.size() == 0 && !in_frame;
    model.scan(16'(snapshot_number), produced);
    snapshot_records = 0;
    foreach (produced[i]) begin
      due_frames.push_back(produced[i]);
      due_ordinal.push_back(snapshot_number);
      snapshot_records += produced[i].records.size();
    end
    records_expected += snapshot_records;
    busy = 1'b1;
    start_cycle = cycle;
    slots = 0;
    committed = 0;
    first_bubble = -1;
    drained_since_start = 1'b0;
    wait_checked = 1'b0;
    snapshots_started++;
    if (test_name != "workload" || snapshots_started < 3)
      note($sformatf("snapshot %0d frozen, %0d records in %0d frames", snapshot_number, snapshot_records,
                     produced.size()));
    snapshot_number++;
  endfunction

  // Take the record format from the first descriptor, or from one waiting on the drain port
  // Before either is seen, fixed records give the most rows, so a wait is judged leniently.
  function automatic int format_now();
    if (run_format >= 0)
      return run_format;
    if (drain_valid === 1'b1 && !in_frame && drain_data[119:116] <= FORMAT_VARIABLE)
      return int'(drain_data[119:116]);
    return FORMAT_FIXED;
  endfunction

  // Count the rows of the first records of a frame, which starts on a new row
  function automatic int frame_rows(cse_frame frame, int records, int format);
    byte_string data;
    for (int i = 0; i < records && i < frame.records.size(); i++)
      frame.records[i].pack(format, data);
    return (data.size() + ROW_BYTES - 1) / ROW_BYTES;
  endfunction

  // Count the rows that staging holds or has committed, taking a frame as held until its last beat
  function automatic int rows_held();
    int count;
    int left;
    int format;
    int records;
    format = format_now();
    count = 0;
    left = committed;
    foreach (due_frames[i]) begin
      if (due_ordinal[i] < snapshot_number - 1 || !busy) begin
        count += frame_rows(due_frames[i], due_frames[i].records.size(), format);
      end else if (left > 0) begin
        records = (left < due_frames[i].records.size()) ? left : due_frames[i].records.size();
        count += frame_rows(due_frames[i], records, format);
        left -= records;
      end
    end
    return count;
  endfunction

  // Check that the scan waits only for staging rows
  // A slot needs a free row for every counter in flight and the new one. At most two counters are in flight when a
  // slot is due, and one row more covers a cycle's doubt.
  function automatic void scan_waited();
    if (wait_checked)
      return;
    wait_checked = 1'b1;
    if (rows_held() + IN_FLIGHT_ROWS <= STAGING_ROWS)
      fail($sformatf("scan waits after %0d slots with %0d of %0d staging rows held or committed", slots, rows_held(),
                     STAGING_ROWS));
    if (staging_empty_at_start && !drained_since_start) begin
      if (slots < SLOTS_FROM_EMPTY)
        fail($sformatf("scan waits after %0d slots, staging empty at the start", slots));
      note($sformatf("scan waits after %0d slots, %0d records and %0d rows staged and the drain stopped", slots,
                     committed, rows_held()));
    end
  endfunction

  function automatic bit frame_staged();
    return due_frames.size() > 0 && due_ordinal[0] < done_count;
  endfunction

  // Check one beat taken from the drain port
  function automatic void take_beat();
    byte_string data;
    bit [127:0] expected;
    bit [127:0] beat;
    int format;
    cse_frame frame;
    bit last;
    drained_since_start = 1'b1;

    if (!in_frame) begin
      if (due_frames.size() == 0) begin
        fail($sformatf("drain beat 0x%032h with no frame due", drain_data));
        return;
      end
      format = drain_data[119:116];
      if (run_format < 0) begin
        if (format > FORMAT_VARIABLE) begin
          fail($sformatf("descriptor record format %0d", format));
          format = FORMAT_FIXED;
        end
        run_format = format;
        note($sformatf("the slice uses the %s record format", format_name(format)));
      end else if (format != run_format) begin
        fail($sformatf("record format changed from %0d to %0d", run_format, format));
      end
      frame = due_frames[0];
      frame.payload(run_format, data);
      payload_beats.delete();
      for (int j = 0; j < data.size() / 16; j++) begin
        for (int i = 0; i < 16; i++)
          beat[127 - 8*i -: 8] = data[16*j + i];
        payload_beats.push_back(beat);
      end
      expected = frame.header(run_format, 16'd0, payload_beats.size());
      if (drain_data !== expected)
        fail($sformatf("descriptor 0x%032h, expected 0x%032h for %s", drain_data, expected, frame.describe()));
      if (drain_last)
        fail("drain_last on a descriptor");
      in_frame = 1'b1;
      beat_number = 0;
      return;
    end

    frame = due_frames[0];
    last = beat_number == payload_beats.size() - 1;
    if (drain_data !== payload_beats[beat_number])
      fail($sformatf("payload beat %0d of %s is 0x%032h, expected 0x%032h", beat_number, frame.describe(),
                     drain_data, payload_beats[beat_number]));
    if (drain_last !== last)
      fail($sformatf("drain_last %b on payload beat %0d of %0d", drain_last, beat_number, payload_beats.size()));
    beat_number++;
    if (last || drain_last) begin
      in_frame = 1'b0;
      void'(due_frames.pop_front());
      void'(due_ordinal.pop_front());
      frames_checked++;
      records_checked += frame.records.size();
    end
  endfunction

  function automatic void drain_sample();
    string waiting;

    // Check that a stalled beat is held
    if (stalled && !(drain_valid === 1'b1 && {drain_last, drain_data} === stalled_beat))
      fail("drain beat changed or dropped before it was accepted");

    // Check that a staged or started frame is offered
    if (drain_valid !== 1'b1 && (in_frame || frame_staged())) begin
      low_run++;
      waiting = in_frame ? "a frame started" : "a whole frame in staging";
      if (low_run == DRAIN_LOW_LIMIT + 1)
        fail($sformatf("drain_valid low for %0d cycles with %s, drain_ready %b", low_run, waiting, drain_ready));
    end else begin
      low_run = 0;
    end

    if (drain_valid === 1'b1 && drain_ready)
      take_beat();
    else if (drain_valid === 1'b1 && !in_frame && due_frames.size() == 0)
      fail("drain_valid with no frame due");
    stalled = drain_valid === 1'b1 && !drain_ready;
    stalled_beat = {drain_last, drain_data};
    valid_seen = drain_valid === 1'b1;
  endfunction

  function automatic void register_sample();
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      if (cfg_rvalid !== 1'b1)
        fail($sformatf("no cfg_rvalid two cycles after the read of address 0x%03h", read_address[0]));
      else if (cfg_rdata !== read_expected[0])
        fail($sformatf("address 0x%03h reads 0x%08h, expected 0x%08h", read_address[0], cfg_rdata,
                       read_expected[0]));
      reads_checked++;
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
      void'(read_address.pop_front());
    end else if (cfg_rvalid !== 1'b0) begin
      fail("cfg_rvalid with no read two cycles before");
    end

    if (cfg_valid) begin
      if (cfg_write) begin
        register_write(cfg_addr, cfg_wdata);
      end else begin
        read_due.push_back(cycle + READ_LATENCY);
        read_expected.push_back(register_value(cfg_addr));
        read_address.push_back(cfg_addr);
      end
    end
  endfunction

  // Check the scan slots and the snapshot
  function automatic void snapshot_sample();
    bit taken;

    if (snap_start) begin
      if (busy)
        fail("bench error: snap_start during a snapshot");
      freeze_now();
    end

    taken = upd_valid && upd_ready === 1'b1;
    if (taken)
      model.update(upd_index, upd_bytes, upd_packets);

    if (busy) begin
      if (upd_valid) begin
        offered_scan++;
        accepted_scan += taken;
      end
      if (upd_ready !== 1'b1) begin
        if (slots == COUNTERS)
          fail("scan slot after the last counter");
        else if (slots > 0 && cycle - last_slot_cycle < SLOT_CYCLES)
          fail($sformatf("scan slots %0d cycles apart", cycle - last_slot_cycle));
        if (slots > 0 && cycle - last_slot_cycle > SLOT_CYCLES)
          scan_waited();
        if (slots < COUNTERS && passing[slots])
          committed++;
        if (slots == 0)
          first_bubble = int'(cycle - start_cycle);
        slots++;
        last_slot_cycle = cycle;
        wait_checked = 1'b0;
      end

      if (upd_ready === 1'b1 && slots > 0 && slots < COUNTERS && cycle - last_slot_cycle > SLOT_CYCLES)
        scan_waited();
    end else begin
      if (upd_ready !== 1'b1)
        fail("upd_ready low outside a scan");
      if (upd_valid) begin
        offered_outside++;
        accepted_outside += taken;
      end
    end

    if (snap_done !== 1'b0) begin
      if (!busy || cycle == start_cycle) begin
        fail("snap_done with no snapshot in progress");
      end else begin
        if (slots != COUNTERS)
          fail($sformatf("snap_done after %0d scan slots", slots));
        snapshot_cycles = int'(cycle - start_cycle);
        if (snapshot_cycles > max_snapshot_cycles)
          max_snapshot_cycles = snapshot_cycles;
        busy = 1'b0;
        done_count++;
        snapshots_done++;
      end
    end
  endfunction

  // Judge the ports in the middle of each cycle, for the transfers at the next edge
  task automatic sample();
    cycle++;
    upd_taken = upd_valid && upd_ready === 1'b1;

    // Track the reset, judging nothing at power-up until it has acted
    if (!rst_n) begin
      if (phase == PHASE_UP || phase == PHASE_SWEEP)
        reset_entered();
      if (phase == PHASE_POWER && edges_in_reset >= PORT_STOP_EDGE)
        phase = PHASE_RESET;
    end
    if (phase == PHASE_POWER) begin
      if (rst_n)
        return;
      edges_in_reset++;
      return;
    end

    // Check the ports of a slice in reset and in the sweep
    if (phase == PHASE_RESET || phase == PHASE_SWEEP) begin
      if (rst_n && phase == PHASE_RESET) begin
        phase = PHASE_SWEEP;
        release_cycles = 0;
        sweep_fall = -1;
      end
      if (edges_in_reset >= PORT_STOP_EDGE) begin
        if (drain_valid !== 1'b0)
          fail("drain_valid high in reset or sweep");
        if (snap_done !== 1'b0)
          fail("snap_done high in reset or sweep");
        if (cfg_rvalid !== 1'b0)
          fail("cfg_rvalid high in reset or sweep");
        if (sweep_fall < 0 && upd_ready !== 1'b0)
          fail("upd_ready high in reset or sweep");
        if (phase == PHASE_RESET && sweep_busy !== 1'b1)
          fail("sweep_busy low in reset");
      end
      edges_in_reset++;
      if (phase == PHASE_RESET)
        return;

      release_cycles++;
      if (sweep_fall < 0) begin
        if (sweep_busy === 1'b0) begin
          sweep_fall = release_cycles;
          if (resets_seen < 2 || test_name != "mixed")
            note($sformatf("sweep over %0d cycles after the release", release_cycles));
        end else if (release_cycles == SWEEP_LIMIT) begin
          fail($sformatf("sweep_busy still high %0d cycles after the release", SWEEP_LIMIT));
        end
        return;
      end
      if (sweep_busy !== 1'b0)
        fail("sweep_busy high again after the sweep");
      if (release_cycles - sweep_fall < READY_RISE_CYCLES) begin
        if (upd_ready !== 1'b0)
          fail("upd_ready high before the sweep has been over for two cycles");
        return;
      end
      if (upd_ready !== 1'b1) begin
        fail("upd_ready still low two cycles after the sweep");
        return;
      end
      phase = PHASE_UP;
    end

    // Judge a running slice
    if (sweep_busy !== 1'b0)
      fail("sweep_busy high outside a reset");
    snapshot_sample();
    register_sample();
    drain_sample();
    if (quiet && (upd_ready !== 1'b1 || drain_valid !== 1'b0 || snap_done !== 1'b0 || cfg_rvalid !== 1'b0))
      fail("slice outputs move in the idle window");
  endtask

  // Drive the inputs a little after each edge
  task automatic drive();
    bit [7:0] index;
    bit [23:0] bytes;
    bit [7:0] packets;
    bit [63:0] junk;
    access_t access;

    // Update port
    if (upd_taken)
      upd_valid = 1'b0;
    upd_taken = 1'b0;
    if (!upd_valid) begin
      if (source.next(index, bytes, packets)) begin
        upd_valid = 1'b1;
        upd_index = index;
        upd_bytes = bytes;
        upd_packets = packets;
      end else if (!quiet) begin
        junk = rng.next();
        {upd_index, upd_bytes, upd_packets} = junk[39:0];
      end
    end

    // Snapshot start, on request or on a scripted step
    if (snap_start) begin
      snap_start = 1'b0;
    end else if (snap_countdown == 0) begin
      snap_countdown = -1;
      if (phase != PHASE_UP || busy)
        fail("bench error: scripted snapshot while the slice is busy");
      snap_start = 1'b1;
    end else if (snap_request && phase == PHASE_UP && !busy) begin
      snap_request = 1'b0;
      snap_start = 1'b1;
    end
    if (snap_countdown > 0)
      snap_countdown--;

    // Register access, with writes held while a snapshot runs
    cfg_valid = 1'b0;
    if (access_queue.size() > 0 && phase == PHASE_UP && !(access_queue[0].write && (busy || snap_start))) begin
      access = access_queue.pop_front();
      if (!access.idle) begin
        junk = rng.next();
        cfg_valid = 1'b1;
        cfg_write = access.write;
        cfg_addr = access.address;
        cfg_wdata = access.write ? access.data : junk[31:0];
      end
    end
    if (!cfg_valid && !quiet) begin
      junk = rng.next();
      {cfg_write, cfg_addr, cfg_wdata} = junk[42:0];
    end

    // Drain sink
    case (drain_mode)
      READY_LOW: drain_ready = 1'b0;
      READY_RANDOM: drain_ready = rng.chance(drain_percent);
      READY_AFTER_VALID: drain_ready = stalled;
      READY_HOLD_LAST: drain_ready = !(drain_valid === 1'b1 && drain_last === 1'b1);
      default: drain_ready = 1'b1;
    endcase
  endtask

  always begin
    @(negedge clk);
    sample();
    @(posedge clk);
    #(DRIVE_DELAY);
    drive();
  end

  // Stimulus tasks
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic access(bit write, bit [9:0] address, bit [31:0] data = '0);
    access_t entry;
    entry.idle = 1'b0;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    access_queue.push_back(entry);
  endtask

  task automatic access_gap(int cycles);
    access_t entry;
    entry.idle = 1'b1;
    entry.write = 1'b0;
    entry.address = '0;
    entry.data = '0;
    repeat (cycles)
      access_queue.push_back(entry);
  endtask

  function automatic bit [9:0] threshold_register(int class_id, bit kind, bit half);
    return {4'b0000, 4'(class_id), kind, half};
  endfunction

  // Write a threshold high half first, as the configuration channel does
  task automatic write_threshold(int class_id, bit kind, u64 value);
    access(1'b1, threshold_register(class_id, kind, 1'b1), value[63:32]);
    access(1'b1, threshold_register(class_id, kind, 1'b0), value[31:0]);
  endtask

  task automatic read_threshold(int class_id, bit kind);
    access(1'b0, threshold_register(class_id, kind, 1'b1));
    access(1'b0, threshold_register(class_id, kind, 1'b0));
  endtask

  task automatic write_class(int index, int class_id);
    access(1'b1, {2'b10, 8'(index)}, 32'(class_id));
  endtask

  task automatic read_class(int index);
    access(1'b0, {2'b10, 8'(index)});
  endtask

  function automatic bit writes_queued();
    foreach (access_queue[i])
      if (access_queue[i].write && !access_queue[i].idle)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_config(int limit = 20000);
    int cycles;
    cycles = 0;
    while (access_queue.size() > 0 || read_due.size() > 0) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("register accesses not done after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_up(int limit = 2000);
    int cycles;
    cycles = 0;
    while (phase != PHASE_UP) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("upd_ready never rose after the reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    note($sformatf("power-up reset, clk period %0.5f ns", clk_period));
    rst_n = 1'b0;
    wait_cycles(POWER_UP_EDGES);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_up();
  endtask

  // Hold rst_n low for a number of edges
  task automatic reset_pulse(int edges);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    wait_cycles(edges);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int edges);
    string where;
    where = in_frame ? ", in the middle of a frame" : "";
    note($sformatf("reset for %0d edges%s", edges, where));
    reset_pulse(edges);
    wait_up();
  endtask

  task automatic start_snapshot(int limit = 40000);
    int started_before;
    int cycles;
    cycles = 0;
    while (writes_queued() || busy) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("snapshot never started");
        return;
      end
    end
    started_before = snapshots_started;
    snap_request = 1'b1;
    while (snapshots_started == started_before) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("snap_start never given");
        return;
      end
    end
  endtask

  task automatic wait_done(int limit = 40000);
    int cycles;
    cycles = 0;
    while (busy) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("no snap_done after %0d cycles, %0d slots taken", limit, slots));
        return;
      end
    end
  endtask

  task automatic take_snapshot();
    start_snapshot();
    wait_done();
  endtask

  task automatic wait_drained(int limit = 40000);
    int cycles;
    cycles = 0;
    while (busy || due_frames.size() > 0 || in_frame) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("%0d frames not drained after %0d cycles", due_frames.size(), limit));
        return;
      end
    end
  endtask

  task automatic stop_updates();
    int cycles;
    source.mode = SOURCE_IDLE;
    source.list.delete();
    cycles = 0;
    while (upd_valid) begin
      @(posedge clk);
      if (++cycles > 10000) begin
        fail("the last update was never taken");
        return;
      end
    end
  endtask

  task automatic wait_updates(int limit = 40000);
    int cycles;
    cycles = 0;
    while (source.mode != SOURCE_IDLE || upd_valid) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("update list not taken");
        return;
      end
    end
  endtask

  task automatic wait_mid_frame(int limit = 20000);
    int cycles;
    cycles = 0;
    while (!(in_frame && (beat_number >= 1 || payload_beats.size() == 1))) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("no frame in flight");
        return;
      end
    end
  endtask

  task automatic finish_run();
    wait_config();
    wait_done();
    drain_mode = READY_HIGH;
    wait_drained();
    wait_config();
    if (records_checked == 0)
      fail("no record reached the drain port");
    note($sformatf("%0d snapshots (longest %0d cycles), %0d of %0d records checked in %0d frames, %0d frames cut by resets",
                   snapshots_done, max_snapshot_cycles, records_checked, records_expected, frames_checked, frames_cut));
    note($sformatf("%0d register reads checked, %0d resets", reads_checked, resets_seen));
    finished = 1'b1;
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  real watchdog_ns = 150000.0;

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

  // Scripted steps around a snapshot
  bit [40:0] script[$];
  int script_lead = 0;

  task automatic script_begin(int lead, int length);
    script.delete();
    script_lead = lead;
    repeat (lead + length)
      script.push_back({1'b1, 40'b0});
  endtask

  // Place an update on a step relative to the snap_start cycle, never on a scan bubble
  function automatic int place(int offset, bit [7:0] index, bit [23:0] bytes, bit [7:0] packets);
    int position;
    position = offset;
    while ((first_bubble > 0 && position >= first_bubble && (position - first_bubble) % SLOT_CYCLES == 0)
           || script[script_lead + position][40] == 1'b0)
      position++;
    script[script_lead + position] = {1'b0, index, bytes, packets};
    return position;
  endfunction

  function automatic int slot_of(int index);
    return first_bubble + SLOT_CYCLES * index;
  endfunction

  task automatic script_run();
    source.list = script;
    source.mode = SOURCE_LIST;
    snap_countdown = script_lead;
    wait_cycles(script_lead + 2);
    wait_done();
    wait_updates();
  endtask

  // Tests

  task automatic test_workload();
    u64 deltas[$];
    u64 threshold;
    realtime full_load_start;
    realtime full_load_end;
    realtime idle_start;
    realtime idle_end;
    int scan_pct;
    int outside_pct;

    source.set_random();
    power_up();
    full_load_start = $realtime;

    // Pass on bytes only, at a threshold that about a third of the counters reach
    write_threshold(0, 1'b1, '1);
    wait_ns(2000.0);
    for (int i = 0; i < COUNTERS; i++)
      deltas.push_back(model.pending_bytes(i));
    deltas.sort();
    threshold = deltas[COUNTERS * 67 / 100];
    note($sformatf("byte threshold 0x%0h", threshold));
    write_threshold(0, 1'b0, threshold);
    wait_config();

    take_snapshot();
    note($sformatf("%0d of %0d counters passed, snapshot took %0d cycles", snapshot_records, COUNTERS,
                   snapshot_cycles));
    wait_drained();
    full_load_end = $realtime;

    // Run the idle window
    stop_updates();
    wait_ns(50.0);
    idle_start = $realtime;
    quiet = 1'b1;
    wait_ns(3000.0);
    quiet = 1'b0;
    idle_end = $realtime;

    // Report the figures
    scan_pct = (offered_scan == 0) ? 0 : int'(100 * accepted_scan / offered_scan);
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

  function automatic u64 threshold_pattern(int class_id, bit kind);
    u64 value;
    value = rng.next();
    value[63:56] = {4'hC, 4'(class_id)};
    value[31:24] = {4'(class_id), 3'b0, kind};
    return value;
  endfunction

  function automatic bit [3:0] class_pattern(int index);
    return 4'(index >> 4) ^ 4'(index);
  endfunction

  task automatic read_all_registers();
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      for (int kind = 0; kind < 2; kind++)
        read_threshold(c, 1'(kind));
    for (int i = 0; i < COUNTERS; i++)
      read_class(i);
    wait_config();
  endtask

  task automatic test_registers();
    bit [9:0] outside;

    for (int i = 0; i < 4; i++)
      source.add(8'(60 * i + 1), 24'(100 + i), 8'd1);
    power_up();
    note("reset values read back");
    read_all_registers();
    take_snapshot();
    wait_drained();

    // Write and read back every threshold, twice, since a read that disturbs a register shows only on the next
    note("every threshold written, then read back twice");
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      for (int kind = 0; kind < 2; kind++)
        write_threshold(c, 1'(kind), threshold_pattern(c, 1'(kind)));
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      for (int kind = 0; kind < 2; kind++)
        read_threshold(c, 1'(kind));
    access_gap(3);
    for (int c = THRESHOLD_CLASSES - 1; c >= 0; c--)
      for (int kind = 0; kind < 2; kind++)
        read_threshold(c, 1'(kind));
    wait_config();

    // Write the class of every counter in index order, so a write that also lands elsewhere leaves a wrong class
    note("class of every counter written, then read back twice");
    for (int i = 0; i < COUNTERS; i++)
      write_class(i, class_pattern(i));
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < COUNTERS; i++)
        read_class(i);
    wait_config();

    // Outside addresses read zero and ignore writes
    note("addresses outside the registers");
    for (int i = 0; i < 24; i++) begin
      outside = 10'(rng.next());
      if (i < 8)
        outside[9:6] = 4'(1 + i % 7);
      else if (i < 16)
        outside[9:8] = 2'b11;
      else
        outside[9:6] = {1'b0, 3'(1 + i % 7)};
      access(1'b1, outside, 32'(rng.next()));
      access(1'b0, outside);
    end
    read_all_registers();

    // Export every counter, each record carrying its class
    note("every counter exported with its class");
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      write_threshold(c, 1'b0, 64'd0);
    for (int i = 0; i < 16; i++)
      source.add(8'(rng.below(COUNTERS)), source.random_bytes(), 8'(rng.below(256)));
    wait_updates();
    take_snapshot();
    drain_mode = READY_AFTER_VALID;
    wait_drained();
    drain_mode = READY_HIGH;

    // Reset for one edge with write data still held in the slice
    write_class(77, 11);
    wait_config();
    core_reset(1);
    note("registers after the one-edge reset");
    read_all_registers();
    for (int i = 0; i < 4; i++)
      source.add(8'(60 * i + 2), 24'(200 + i), 8'd2);
    wait_updates();
    take_snapshot();
    wait_drained();

    // Export every counter with the class map after the reset
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    take_snapshot();
    wait_drained();
    finish_run();
  endtask

  task automatic test_freeze();
    int bubble;
    int position;
    int index;
    int length;
    bit [7:0] next_counter;

    power_up();
    take_snapshot();
    bubble = first_bubble;
    note($sformatf("first scan slot %0d cycles after snap_start", bubble));
    if (bubble < 1) begin
      fail("no scan slot seen");
      bubble = 4;
      first_bubble = 4;
    end
    wait_drained();

    // Values well before the snapshot
    for (int i = 0; i < 8; i++)
      source.add(8'(i), 24'(5 + i), 8'd1);
    source.add(8'd200, 24'd9, 8'd1);
    wait_updates();
    wait_cycles(20);

    // Script updates around the freeze and the first scan slots
    // Step 0 is the snap_start cycle: an update taken at its edge falls into the next snapshot.
    note("updates around the freeze and the first slots");
    first_bubble = bubble;
    length = slot_of(COUNTERS - 1) + 16;
    script_begin(8, length);
    void'(place(-3, 8'd0, 24'd1, 8'd1));
    void'(place(-1, 8'd0, 24'd2, 8'd1));
    void'(place(0, 8'd0, 24'd4, 8'd1));
    void'(place(1, 8'd0, 24'd8, 8'd1));
    void'(place(2, 8'd1, 24'd16, 8'd1));
    void'(place(3, 8'd1, 24'd32, 8'd1));
    void'(place(-2, 8'd2, 24'd1, 8'd1));
    void'(place(slot_of(2) - 2, 8'd2, 24'd3, 8'd2));
    void'(place(slot_of(2) - 1, 8'd2, 24'd5, 8'd3));
    void'(place(slot_of(3) - 1, 8'd3, 24'd7, 8'd1));
    void'(place(slot_of(3) + 1, 8'd3, 24'd9, 8'd1));
    void'(place(slot_of(4) + 1, 8'd4, 24'd11, 8'd1));
    void'(place(slot_of(4) + 2, 8'd4, 24'd13, 8'd1));
    void'(place(slot_of(5) - 3, 8'd5, 24'd15, 8'd1));
    void'(place(slot_of(6) - 1, 8'd6, 24'd17, 8'd1));
    void'(place(slot_of(6) + 1, 8'd6, 24'd19, 8'd1));

    // Fill the free steps of the first slots with first touches of counters the scan has not reached
    next_counter = 8'd16;
    for (position = 4; position < slot_of(12); position++)
      if (!(position >= bubble && (position - bubble) % SLOT_CYCLES == 0) && script[script_lead + position][40]) begin
        script[script_lead + position] = {1'b0, next_counter, 24'(rng.next()), 8'(rng.below(256))};
        next_counter++;
      end

    // Counters two apart and three in a row in the middle of the scan
    position = slot_of(150);
    void'(place(position + 1, 8'd200, 24'd1, 8'd1));
    void'(place(position + 2, 8'd202, 24'd1, 8'd1));
    void'(place(position + 3, 8'd200, 24'd2, 8'd1));
    void'(place(position + 5, 8'd201, 24'd1, 8'd1));
    void'(place(position + 6, 8'd201, 24'd2, 8'd1));
    void'(place(position + 7, 8'd201, 24'd4, 8'd1));
    script_run();
    take_snapshot();
    wait_drained();

    // Touch the counter of each slot and its neighbours on every free step of a whole scan
    note("updates next to every scan slot");
    script_begin(6, length);
    for (position = -5; position < length; position++) begin
      if (position >= bubble && (position - bubble) % SLOT_CYCLES == 0)
        continue;
      index = (position - bubble) / SLOT_CYCLES;
      if (position < bubble)
        index = 0;
      index += int'(rng.below(3)) - 1;
      if (index < 0 || index >= COUNTERS)
        continue;
      script[script_lead + position] = {1'b0, 8'(index), source.random_bytes(), 8'(rng.below(256))};
    end
    script_run();
    take_snapshot();
    wait_drained();

    // Repeat with the drain stopped, so each row is read only once staging is full
    note("updates next to every scan slot, drain stopped until the scan waits");
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    drain_mode = READY_LOW;
    script_begin(6, length);
    for (position = -5; position < length; position += 2) begin
      if (position >= bubble && (position - bubble) % SLOT_CYCLES == 0)
        continue;
      index = (position - bubble) / SLOT_CYCLES;
      if (position < bubble)
        index = 0;
      script[script_lead + position] = {1'b0, 8'(index + 1), source.random_bytes(), 8'(rng.below(256))};
    end
    source.list = script;
    source.mode = SOURCE_LIST;
    snap_countdown = script_lead;
    wait_cycles(script_lead + 700);
    drain_mode = READY_RANDOM;
    drain_percent = 70;
    wait_done();
    wait_updates();
    take_snapshot();
    finish_run();
  endtask

  // Back-to-back patterns on a hot counter: c c, c x c, c c c and more
  task automatic add_pipeline_patterns(int count, int hot_index);
    bit [7:0] hot;
    bit [7:0] same_bank;
    bit [7:0] other_bank;
    bit [7:0] sequence_list[$];
    hot = 8'(hot_index);
    same_bank = hot + 8'd2;
    other_bank = hot + 8'd1;
    while (sequence_list.size() < count) begin
      case (rng.below(7))
        0: sequence_list = {sequence_list, hot, hot};
        1: sequence_list = {sequence_list, hot, same_bank, hot};
        2: sequence_list = {sequence_list, hot, hot, hot};
        3: sequence_list = {sequence_list, hot, other_bank, hot};
        4: sequence_list = {sequence_list, hot, same_bank, other_bank, hot};
        5: sequence_list = {sequence_list, hot, other_bank, same_bank, hot, hot};
        default: sequence_list.push_back(8'(rng.below(256)));
      endcase
    end
    foreach (sequence_list[i])
      source.add(sequence_list[i], source.random_bytes(), 8'(rng.below(256)));
  endtask

  task automatic test_pipeline();
    bit [7:0] order[$];
    int j;

    add_pipeline_patterns(40, 5);
    power_up();
    wait_cycles(FIRST_SNAPSHOT_CYCLE - 1);
    take_snapshot();
    wait_updates();
    wait_drained();

    // Hot counter patterns without a scan, then under one
    note("back-to-back updates without a scan");
    add_pipeline_patterns(600, 42);
    wait_updates();
    take_snapshot();
    wait_drained();
    note("back-to-back updates during a scan");
    add_pipeline_patterns(1500, 131);
    start_snapshot();
    wait_done();
    wait_updates();
    take_snapshot();
    wait_drained();

    // First touch of every counter while the scan runs, in three orders
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("first-touch updates during a scan, order %0d", pass));
      order.delete();
      for (int i = 0; i < COUNTERS; i++)
        order.push_back(8'(i));
      if (pass == 1)
        order.reverse();
      else if (pass == 2)
        for (int i = COUNTERS - 1; i > 0; i--) begin
          j = rng.below(i + 1);
          {order[i], order[j]} = {order[j], order[i]};
        end
      repeat (2)
        foreach (order[i])
          source.add(order[i], source.random_bytes(), 8'(1 + rng.below(255)));
      start_snapshot();
      wait_done();
      wait_updates();
      take_snapshot();
      wait_drained();
    end

    // One counter on every cycle, across the freeze and its own scan slot
    note("one counter hammered across the freeze and its scan slot");
    for (int i = 0; i < 1500; i++)
      source.add((i % 2 == 1) ? 8'd86 : 8'd85, 24'(rng.next()), 8'(rng.below(256)));
    start_snapshot();
    wait_done();
    wait_updates();
    take_snapshot();
    finish_run();
  endtask

  task automatic test_threshold();
    u64 byte_levels[$];
    u64 packet_levels[$];
    int index;
    byte_levels = '{64'd0, 64'd1, 64'd500, 64'd5000, 64'd60000, 64'h10_0000, '1};
    packet_levels = '{64'd0, 64'd1, 64'd3, 64'd10, 64'd100, '1};
    power_up();

    // Class 0 passes on packets alone for small byte deltas
    write_threshold(0, 1'b0, 64'd20000);
    write_threshold(0, 1'b1, 64'd2);

    // A byte class that counter 10 meets exactly every third interval, and counter 12 once
    write_threshold(3, 1'b0, 64'd1200);
    write_threshold(3, 1'b1, '1);
    write_class(10, 3);
    write_class(12, 3);

    // A packet class that counter 11 meets exactly every third interval
    write_threshold(4, 1'b0, '1);
    write_threshold(4, 1'b1, 64'd6);
    write_class(11, 4);

    // Class 7 exports its counter at every snapshot
    write_threshold(7, 1'b0, 64'd0);
    write_class(200, 7);

    // Class 5 holds counters 250 and 251, for a write just before a snapshot
    write_threshold(5, 1'b1, '1);
    write_class(250, 5);
    write_class(251, 5);

    // Random thresholds for the other classes, and random classes elsewhere
    for (int c = 8; c < THRESHOLD_CLASSES; c++) begin
      write_threshold(c, 1'b0, byte_levels[rng.below(byte_levels.size())]);
      write_threshold(c, 1'b1, packet_levels[rng.below(packet_levels.size())]);
    end
    for (int i = 0; i < 48; i++)
      write_class(16 * (i % 12) + 1 + i / 12, 8 + rng.below(8));
    for (int c = 0; c < THRESHOLD_CLASSES; c++)
      read_threshold(c, 1'(rng.below(2)));
    wait_config();

    // Intervals of small updates, a snapshot after each
    for (int interval = 0; interval < 7; interval++) begin
      source.add(8'd10, 24'd150, 8'd0);
      source.add(8'd10, 24'd250, 8'd1);
      source.add(8'd11, 24'd100, 8'd2);
      if (interval == 0)
        source.add(8'd12, 24'd1199, 8'd0);
      if (interval == 4)
        source.add(8'd12, 24'd1, 8'd0);
      for (int i = 0; i < 60; i++) begin
        index = 16 * rng.below(12) + rng.below(5);
        if (index >= 10 && index <= 12)
          continue;
        source.add(8'(index), 24'(rng.below(3000)), 8'(rng.below(4)));
      end
      for (int i = 0; i < 8; i++)
        source.add(8'(rng.below(COUNTERS)), 24'(rng.below(25000)), 8'(rng.below(3)));
      wait_updates();
      take_snapshot();
      wait_drained();
      note($sformatf("interval %0d: counter 10 holds 0x%0h bytes since its last export", interval,
                     model.live_bytes[10] - model.last_bytes[10]));
    end

    // Deltas just under and at a threshold written just before the snapshot, with reads during the scan
    source.add(8'd250, 24'd999, 8'd0);
    source.add(8'd251, 24'd1000, 8'd0);
    wait_updates();
    write_threshold(5, 1'b0, 64'd1000);
    start_snapshot();
    for (int c = 0; c < THRESHOLD_CLASSES; c++) begin
      read_threshold(c, 1'b0);
      read_class(245 + c % 11);
      access_gap(rng.below(20));
    end
    wait_done();
    wait_config();

    // Deltas next to the byte thresholds of classes 8 to 15
    for (int c = 8; c < THRESHOLD_CLASSES; c++)
      write_threshold(c, 1'b0, 64'd40000 + 64'(c));
    for (int i = 0; i < 48; i++) begin
      index = 16 * (i % 12) + 1 + i / 12;
      source.add(8'(index), 24'(40000 + 8 + i % 12 - 2), 8'd0);
    end
    wait_updates();
    take_snapshot();
    finish_run();
  endtask

  // Give n counters class 1, which passes at every snapshot, and every other counter class 0, which never does
  task automatic pass_counters(int count, int offset);
    int index;
    bit chosen [COUNTERS];
    foreach (chosen[i])
      chosen[i] = 1'b0;
    for (int k = 0; k < count; k++) begin
      index = (k * COUNTERS / count + offset) % COUNTERS;
      chosen[index] = 1'b1;
    end
    for (int i = 0; i < COUNTERS; i++)
      if (chosen[i] != (model.class_map[i] == 4'd1))
        write_class(i, chosen[i] ? 1 : 0);
    wait_config();
  endtask

  task automatic test_drain();
    int counts[$];
    int stall;

    source.set_random(60);
    power_up();

    // Stop the drain before the snapshot, so the scan waits on a full staging
    note("every counter passes, drain stopped until the scan waits");
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    drain_mode = READY_LOW;
    start_snapshot();
    wait_cycles(1600);
    note($sformatf("%0d slots taken with the drain stopped", slots));
    if (!valid_seen)
      fail("drain_valid low with staging full");
    drain_mode = READY_RANDOM;
    drain_percent = 50;
    wait_done(60000);
    wait_drained(60000);

    // Overfill staging with long records, drain stopped
    // Two updates of 0xFFFFFF bytes and 0xFF packets give a counter an 8-byte variable record, and 257 give the first
    // counter of each sixteen a 9-byte one, so the 256 records take at least 80 rows in the variable format and 144 in
    // the fixed one. The scan must wait for rows, and every record must come out whole.
    note("long records in every counter, drain stopped until the scan waits");
    source.mode = SOURCE_IDLE;
    stop_updates();
    for (int i = 0; i < COUNTERS; i++)
      repeat ((i % 16 == 0) ? 257 : 2)
        source.add(8'(i), 24'hFF_FFFF, 8'hFF);
    wait_updates();
    drain_mode = READY_LOW;
    start_snapshot();
    wait_cycles(1600);
    note($sformatf("%0d slots taken with the drain stopped", slots));
    if (slots >= COUNTERS)
      fail("256 long records fitted in staging with the drain stopped");
    drain_mode = READY_RANDOM;
    drain_percent = 50;
    wait_done(60000);
    wait_drained(60000);

    // Hold the last beat of a one-record frame, so the next frame cannot start and no row is read ahead
    note("last beat of a one-record frame held on the drain");
    source.mode = SOURCE_IDLE;
    stop_updates();
    write_threshold(0, 1'b0, '1);
    write_threshold(0, 1'b1, '1);
    write_threshold(2, 1'b0, 64'd0);
    write_class(5, 2);
    wait_config();
    drain_mode = READY_HOLD_LAST;
    take_snapshot();
    wait_cycles(20);
    if (!(in_frame && stalled))
      fail("the last beat of the one-record frame is not held");

    // Stage seven full frames and two records behind it, the last two closing the scan
    note("seven full frames and two records staged behind the held beat");
    write_class(5, 0);
    write_threshold(1, 1'b0, 64'd0);
    for (int i = 142; i < COUNTERS; i++)
      write_class(i, 1);
    wait_config();
    for (int i = 142; i < COUNTERS; i++)
      source.add(8'(i), 24'hFF_FFFF, 8'hFF);
    wait_updates();
    start_snapshot();
    wait_cycles(1700);
    drain_mode = READY_HIGH;
    wait_done(60000);
    wait_drained(60000);

    // Frames of every length, with the drain stopped through the whole snapshot or waiting for valid
    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 31, 32, 33};
    source.set_random(30);
    foreach (counts[n]) begin
      pass_counters(counts[n], n);
      case (n % 3)
        0: drain_mode = READY_LOW;
        1: drain_mode = READY_AFTER_VALID;
        default: begin
          drain_mode = READY_RANDOM;
          drain_percent = 30;
        end
      endcase
      take_snapshot();
      if (drain_mode == READY_LOW) begin
        wait_cycles(40);
        drain_mode = READY_RANDOM;
        drain_percent = 60;
      end
      wait_drained();
    end
    note("frames of 1 to 17 and 31 to 33 records drained");

    // Start the next snapshot while staging still holds records, with a beat now and then
    note("snapshots back to back with records still staged");
    write_threshold(0, 1'b0, 64'd0);
    source.set_random(90);
    wait_config();
    drain_mode = READY_RANDOM;
    drain_percent = 5;
    take_snapshot();
    note($sformatf("%0d frames still staged when the next snapshot starts", due_frames.size()));
    take_snapshot();
    drain_mode = READY_HIGH;
    wait_done();
    wait_drained(60000);

    // Long stalls in the middle of frames
    note("long stalls of the drain");
    start_snapshot();
    for (int k = 0; k < 24; k++) begin
      stall = 20 + rng.below(180);
      drain_mode = READY_LOW;
      wait_cycles(stall);
      drain_mode = READY_RANDOM;
      drain_percent = 20 + rng.below(80);
      wait_cycles(rng.below(60));
    end
    finish_run();
  endtask

  task automatic test_reset();
    int edges;

    source.set_random();
    power_up();
    wait_cycles(FIRST_SNAPSHOT_CYCLE - 1);
    take_snapshot();
    wait_drained();

    // Settings that the reset must return to their reset values
    write_threshold(2, 1'b0, 64'd5000);
    write_threshold(7, 1'b1, 64'd3);
    write_class(17, 2);
    write_class(130, 9);
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    wait_ns(300.0);

    // Reset in the middle of a frame while the scan runs
    drain_mode = READY_RANDOM;
    drain_percent = 40;
    start_snapshot();
    wait_cycles(300);
    wait_mid_frame();
    edges = (seed == 1) ? 20 : 2 + rng.below(30);
    core_reset(edges);
    drain_mode = READY_HIGH;

    // A snapshot as early as the configuration channel can start one holds only the first updates
    wait_cycles(FIRST_SNAPSHOT_CYCLE - 1);
    take_snapshot();
    wait_drained();
    note("registers after the reset");
    read_threshold(2, 1'b0);
    read_threshold(7, 1'b1);
    read_threshold(0, 1'b0);
    read_class(17);
    read_class(130);
    wait_config();

    // Export every counter to check the swept last-exported values
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    take_snapshot();
    wait_drained();

    // Reset for one edge in a frame leaving at full rate, with a read in flight
    start_snapshot();
    wait_cycles(200);
    wait_mid_frame();
    read_threshold(0, 1'b0);
    wait_cycles(1);
    core_reset(1);
    wait_ns(200.0);
    take_snapshot();
    wait_drained();

    // Reset again while the sweep runs
    note("reset during the sweep");
    reset_pulse(3);
    wait_cycles(120 + rng.below(100));
    core_reset(1 + rng.below(8));
    write_threshold(0, 1'b0, 64'd0);
    wait_config();
    take_snapshot();

    // Reset with a beat held on the stopped drain and the scan waiting, then in a frame
    wait_drained();
    drain_mode = READY_LOW;
    start_snapshot();
    wait_cycles(700);
    if (!valid_seen)
      fail("drain_valid low with the scan waiting on a full staging");
    core_reset(2 + rng.below(10));
    drain_mode = READY_RANDOM;
    drain_percent = 30;
    wait_ns(300.0);
    start_snapshot();
    wait_mid_frame();
    core_reset(PORT_STOP_EDGE + 1);
    drain_mode = READY_HIGH;

    // Reset just after the freeze edge
    note("reset just after the freeze edge");
    snap_request = 1'b1;
    while (!snap_start)
      @(posedge clk);
    core_reset(1 + rng.below(4));
    take_snapshot();
    finish_run();
  endtask

  task automatic test_mixed();
    int action;
    int c;
    u64 byte_levels[$];
    u64 packet_levels[$];
    byte_levels = '{64'd0, 64'd1, 64'd100, 64'd2000, 64'd40000, 64'h100_0000, '1};
    packet_levels = '{64'd0, 64'd1, 64'd2, 64'd20, 64'd300, '1};

    source.set_random(50);
    power_up();
    for (int round = 0; round < 14; round++) begin
      // Change some settings
      repeat (rng.below(6)) begin
        c = rng.below(THRESHOLD_CLASSES);
        write_threshold(c, 1'(rng.below(2)), rng.chance(50) ? byte_levels[rng.below(byte_levels.size())]
                                                            : packet_levels[rng.below(packet_levels.size())]);
      end
      repeat (rng.below(40))
        write_class(rng.below(COUNTERS), rng.below(THRESHOLD_CLASSES));
      source.set_random(rng.below(101));
      case (rng.below(4))
        0: drain_mode = READY_HIGH;
        1: drain_mode = READY_AFTER_VALID;
        2: drain_mode = READY_LOW;
        default: begin
          drain_mode = READY_RANDOM;
          drain_percent = 5 + rng.below(95);
        end
      endcase

      // Take a snapshot, reading registers while it runs
      start_snapshot(60000);
      repeat (rng.below(8)) begin
        if (rng.chance(50))
          read_threshold(rng.below(THRESHOLD_CLASSES), 1'(rng.below(2)));
        else
          read_class(rng.below(COUNTERS));
        access_gap(rng.below(40));
      end
      action = rng.below(10);
      if (action == 0) begin
        wait_cycles(rng.below(1500));
        core_reset(1 + rng.below(24));
      end else begin
        if (drain_mode == READY_LOW) begin
          wait_cycles(200 + rng.below(1500));
          drain_mode = READY_RANDOM;
          drain_percent = 50;
        end
        wait_done(60000);
        if (action < 4)
          wait_drained(60000);
        else
          wait_cycles(rng.below(30));
      end
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      bit [63:0] name_hash;
      name_hash = 64'd1469598103934665603;
      foreach (test_name[i])
        name_hash = (name_hash ^ 64'(test_name[i])) * 64'd1099511628211;
      rng = new(name_hash + 64'(seed));
    end
    model = new(0);
    source = new(rng);
    #0.01;
    note($sformatf("slice test %s, seed %0d", test_name, seed));

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "freeze": test_freeze();
      "pipeline": test_pipeline();
      "threshold": test_threshold();
      "drain": test_drain();
      "reset": test_reset();
      "mixed": test_mixed();
      default: $fatal(1, "BENCH FAIL: unknown test %s", test_name);
    endcase
  end

endmodule
