// Slice drain testbench

`timescale 1ns/1ps

module slice_drain_tb;

  localparam int DRAIN_LOW_LIMIT = 3;
  localparam int STALL_CYCLES = 40;
  localparam int SNAPSHOT_CYCLE_LIMIT = 1200;
  localparam int STAGING_ROWS = 64;
  localparam int UPPER_COUNTERS = 160;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int PAYLOAD_BITS = 18 * 128;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Clock
  real period_ns = 0.88889;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [7:0] upd_index = '0;
  logic [23:0] upd_bytes = '0;
  logic [7:0] upd_packets = '0;
  logic snap_start = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic drain_ready = 1'b0;
  wire upd_ready;
  wire snap_done;
  wire sweep_busy;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire drain_valid;
  wire [127:0] drain_data;
  wire drain_last;
  wire [3:0] scan_out;

  // Hold scan_en low, because layout stitches the chains and scan_out then shows flop contents
  cse_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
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

  // Reference counters
  logic [63:0] total_bytes [256];
  logic [63:0] total_packets [256];
  logic [63:0] exported_bytes [256];
  logic [63:0] exported_packets [256];
  logic [3:0]  class_of [256];
  logic [63:0] byte_threshold [16];
  logic [63:0] packet_threshold [16];

  typedef struct {
    logic [15:0] snapshot;
    logic [7:0]  index;
    logic [3:0]  class_number;
    logic [63:0] bytes;
    logic [63:0] packets;
  } record_t;

  record_t expected [$];

  int unsigned seed = 1;
  int unsigned cycle = 0;
  int unsigned snapshot_number = 0;
  int ready_mode = READY_LOW;
  bit snapshot_open = 1'b0;
  bit done_seen = 1'b0;
  int unsigned done_count = 0;
  int unsigned start_cycle = 0;
  int unsigned first_valid_cycle = 0;
  bit first_valid_seen = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $fatal(1, "BENCH FAIL");
  endtask

  // Drive inputs a quarter period after the edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4);
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES)
      fail("watchdog expired");
  end

  // Drain ready pattern
  always @(posedge clk) begin
    #(period_ns / 4);
    case (ready_mode)
      READY_LOW: drain_ready = 1'b0;
      READY_HIGH: drain_ready = 1'b1;
      default: drain_ready = ($urandom % 8) < 5;
    endcase
  end

  // Frame checker state
  bit in_frame = 1'b0;
  int unsigned beats_left = 0;
  int unsigned frame_records = 0;
  int unsigned frame_beats = 0;
  int unsigned payload_beat = 0;
  int unsigned records_received = 0;
  int unsigned frames_received = 0;
  int unsigned record_format = 0;
  logic [15:0] frame_snapshot = '0;
  int unsigned low_run = 0;
  int unsigned longest_low_run = 0;
  logic [PAYLOAD_BITS-1:0] payload = '0;
  logic held_valid = 1'b0;
  logic held_stalled = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;

  function automatic int unsigned length_of(logic [63:0] value);
    int unsigned bytes = 0;
    for (int position = 0; position < 8; position++)
      if (value[8 * position +: 8] != 8'd0)
        bytes = position + 1;
    return bytes;
  endfunction

  function automatic logic [63:0] take_bits(int unsigned position, int unsigned width);
    logic [63:0] value = '0;
    for (int bit_number = 0; bit_number < int'(width); bit_number++)
      value = {value[62:0], payload[PAYLOAD_BITS - 1 - position - bit_number]};
    return value;
  endfunction

  // Compare a frame's records with the reference, in counter order
  task automatic check_payload();
    int unsigned position = 0;
    record_t want;
    logic [7:0] index;
    logic [3:0] class_number;
    logic [63:0] bytes;
    logic [63:0] packets;
    int unsigned byte_length;
    int unsigned packet_length;

    for (int record = 0; record < int'(frame_records); record++) begin
      if (expected.size() == 0)
        fail("record beyond the expected ones");
      want = expected.pop_front();
      if (want.snapshot != frame_snapshot)
        fail($sformatf("frame of snapshot %0d holds a record due in snapshot %0d", frame_snapshot, want.snapshot));
      index = 8'(take_bits(position, 8));
      if (record_format == 0) begin
        class_number = 4'(take_bits(position + 8, 8));
        bytes = take_bits(position + 16, 64);
        packets = take_bits(position + 80, 64);
        position += 144;
        if (class_number != want.class_number)
          fail($sformatf("record of counter %0d has class %0d, expected %0d", index, class_number,
                         want.class_number));
      end else begin
        byte_length = take_bits(position + 8, 4);
        packet_length = take_bits(position + 12, 4);
        position += 16;
        if (byte_length != length_of(want.bytes) || packet_length != length_of(want.packets))
          fail($sformatf("record of counter %0d has lengths %0d/%0d, expected %0d/%0d", index, byte_length,
                         packet_length, length_of(want.bytes), length_of(want.packets)));
        bytes = take_bits(position, 8 * byte_length);
        position += 8 * byte_length;
        packets = take_bits(position, 8 * packet_length);
        position += 8 * packet_length;
      end
      if (index != want.index || bytes != want.bytes || packets != want.packets)
        fail($sformatf("record %0d/%0d/%0d, expected %0d/%0d/%0d", index, bytes, packets, want.index, want.bytes,
                       want.packets));
    end

    if (frame_beats != (position + 127) / 128)
      fail($sformatf("frame of %0d payload bits in %0d beats", position, frame_beats));
    for (int unsigned rest = position; rest < frame_beats * 128; rest++)
      if (payload[PAYLOAD_BITS - 1 - rest] != 1'b0)
        fail("payload padding is not zero");
    records_received += frame_records;
    frames_received++;
  endtask

  // Check the drain port in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n && !sweep_busy) begin
      // a stalled beat stays put
      if (held_stalled && !(drain_valid && drain_data == held_data && drain_last == held_last))
        fail("drain beat changed or dropped before it was accepted");

      // drain_valid rises within the limit whenever a whole frame waits
      if (!drain_valid && (in_frame || (done_seen && expected.size() != 0))) begin
        low_run++;
        if (low_run > longest_low_run)
          longest_low_run = low_run;
        if (low_run > DRAIN_LOW_LIMIT)
          fail($sformatf("drain_valid low for %0d cycles with a frame in staging, drain_ready %0b", low_run,
                         drain_ready));
      end else begin
        low_run = 0;
      end

      if (drain_valid && !first_valid_seen && snapshot_open) begin
        first_valid_seen = 1'b1;
        first_valid_cycle = cycle;
      end

      if (snap_done) begin
        if (!snapshot_open || done_seen)
          fail("snap_done without a snapshot");
        done_seen = 1'b1;
        done_count++;
        $display("snapshot %0d done after %0d cycles, %0d records due", snapshot_number, cycle - start_cycle,
                 expected.size());
      end

      if (drain_valid && drain_ready) begin
        if (!in_frame) begin
          if (drain_data[127:120] != 8'hc5 || drain_data[115:112] != 4'd0 || drain_data[95:80] != 16'd0
              || drain_data[63:0] != 64'd0 || drain_data[79:77] != 3'd0 || drain_data[71:69] != 3'd0)
            fail($sformatf("bad descriptor %h", drain_data));
          frame_snapshot = expected.size() != 0 ? expected[0].snapshot : 16'(snapshot_number);
          if (drain_data[111:96] != frame_snapshot)
            fail($sformatf("descriptor of snapshot %0d, expected %0d", drain_data[111:96], frame_snapshot));
          if (drain_last)
            fail("drain_last on a descriptor");
          record_format = drain_data[119:116];
          frame_records = drain_data[76:72];
          frame_beats = drain_data[68:64];
          if (record_format > 1 || frame_records == 0 || frame_records > 16 || frame_beats == 0 || frame_beats > 18)
            fail($sformatf("bad descriptor %h", drain_data));
          beats_left = frame_beats;
          payload_beat = 0;
          payload = '0;
          in_frame = 1'b1;
        end else begin
          payload[PAYLOAD_BITS - 1 - 128 * payload_beat -: 128] = drain_data;
          payload_beat++;
          beats_left--;
          if (drain_last != (beats_left == 0))
            fail($sformatf("drain_last %0b with %0d beats left", drain_last, beats_left));
          if (beats_left == 0) begin
            in_frame = 1'b0;
            check_payload();
            $display("frame of %0d records in %0d beats taken at cycle %0d", frame_records, frame_beats, cycle);
          end
        end
      end

      held_stalled = drain_valid && !drain_ready;
      held_data = drain_data;
      held_last = drain_last;
    end
  end

  // Register access
  task automatic register_write(logic [9:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    step();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    step(2);
  endtask

  task automatic register_check(logic [9:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    step();
    cfg_valid = 1'b0;
    if (cfg_rvalid)
      fail("cfg_rvalid one cycle after a read");
    step();
    if (!cfg_rvalid || cfg_rdata != data)
      fail($sformatf("register %h reads %h valid %0b, expected %h", address, cfg_rdata, cfg_rvalid, data));
    step();
  endtask

  task automatic set_threshold(int class_number, bit packets, logic [63:0] value);
    logic [9:0] address = {4'b0000, 4'(class_number), packets, 1'b0};
    register_write(address, value[31:0]);
    register_write(address | 10'd1, value[63:32]);
    register_check(address | 10'd1, value[63:32]);
    if (packets)
      packet_threshold[class_number] = value;
    else
      byte_threshold[class_number] = value;
  endtask

  task automatic set_class(int index, int class_number);
    register_write({2'b10, 8'(index)}, 32'(class_number));
    register_check({2'b10, 8'(index)}, 32'(class_number));
    class_of[index] = 4'(class_number);
  endtask

  // Offer one update and wait until it is taken
  task automatic update(int index, logic [23:0] bytes, logic [7:0] packets);
    upd_valid = 1'b1;
    upd_index = 8'(index);
    upd_bytes = bytes;
    upd_packets = packets;
    @(negedge clk);
    while (!upd_ready)
      @(negedge clk);
    step();
    upd_valid = 1'b0;
    total_bytes[index] += 64'(bytes);
    total_packets[index] += 64'(packets);
  endtask

  // Send updates of mixed sizes to random counters
  task automatic update_burst(int count);
    int index;
    logic [23:0] bytes;
    for (int number = 0; number < count; number++) begin
      index = $urandom % 256;
      case ($urandom % 4)
        0: bytes = 24'($urandom % 256);
        1: bytes = 24'($urandom % 65536);
        2: bytes = 24'($urandom);
        default: bytes = 24'd0;
      endcase
      update(index, bytes, 8'($urandom % 256));
      step($urandom % 3);
    end
  endtask

  function automatic int unsigned record_bytes(record_t entry);
    if (record_format == 0)
      return 18;
    return 2 + length_of(entry.bytes) + length_of(entry.packets);
  endfunction

  // Work out the records of a snapshot from the reference counters, and the staging rows they fill
  task automatic collect_records(output int unsigned rows);
    record_t entry;
    logic [63:0] delta_bytes;
    logic [63:0] delta_packets;
    int unsigned records = 0;
    int unsigned frame_bytes = 0;

    rows = 0;
    for (int index = 0; index < 256; index++) begin
      delta_bytes = total_bytes[index] - exported_bytes[index];
      delta_packets = total_packets[index] - exported_packets[index];
      if (delta_bytes >= byte_threshold[class_of[index]] || delta_packets >= packet_threshold[class_of[index]]) begin
        entry.snapshot = 16'(snapshot_number);
        entry.index = 8'(index);
        entry.class_number = class_of[index];
        entry.bytes = delta_bytes;
        entry.packets = delta_packets;
        expected.push_back(entry);
        exported_bytes[index] = total_bytes[index];
        exported_packets[index] = total_packets[index];
        frame_bytes += record_bytes(entry);
        records++;
        if (records % 16 == 0) begin
          rows += (frame_bytes + 31) / 32;
          frame_bytes = 0;
        end
      end
    end
    rows += (frame_bytes + 31) / 32;
  endtask

  task automatic start_snapshot();
    done_seen = 1'b0;
    first_valid_seen = 1'b0;
    snapshot_open = 1'b1;
    start_cycle = cycle;
    snap_start = 1'b1;
    step();
    snap_start = 1'b0;
  endtask

  task automatic wait_done(int limit = SNAPSHOT_CYCLE_LIMIT);
    while (!done_seen) begin
      if (cycle - start_cycle > limit)
        fail("no snap_done");
      step();
    end
  endtask

  task automatic snapshot(int ready);
    int unsigned rows;

    collect_records(rows);
    if (ready == READY_LOW)
      $display("snapshot %0d: %0d records due, drain_ready held low", snapshot_number, expected.size());
    else
      $display("snapshot %0d: %0d records due, drain_ready random", snapshot_number, expected.size());

    ready_mode = ready;
    step(2);
    records_received = 0;
    frames_received = 0;
    start_snapshot();
    wait_done();

    // Keep the drain stopped, so every beat must be offered and held without drain_ready
    if (ready == READY_LOW) begin
      if (expected.size() > 16 && (!first_valid_seen || first_valid_cycle >= cycle))
        fail("first full frame not offered before snap_done with drain_ready low");
      step(STALL_CYCLES);
      if (!drain_valid && expected.size() != 0)
        fail("drain_valid low after the stall with records in staging");
      ready_mode = READY_RANDOM;
    end

    drain_all();
  endtask

  // Take every record due, then see that nothing follows
  task automatic drain_all();
    while (expected.size() != 0 || in_frame) begin
      if (cycle - start_cycle > 4 * SNAPSHOT_CYCLE_LIMIT)
        fail($sformatf("drain stalled with %0d records due", expected.size()));
      step();
    end

    // Nothing follows the last frame
    step(20);
    if (drain_valid)
      fail("drain_valid with no record due");
    snapshot_open = 1'b0;
    $display("snapshot %0d drained: %0d frames, %0d records, longest wait for drain_valid %0d cycles",
             snapshot_number, frames_received, records_received, longest_low_run);
    snapshot_number++;
  endtask

  // Send each counter of a range one update of three significant bytes and one packet byte
  task automatic update_range(int first, int last);
    for (int index = first; index <= last; index++)
      update(index, 24'h01_0000 + 24'($urandom % 24'hff_0000), 8'(1 + $urandom % 255));
  endtask

  // Queue snapshots behind a stopped drain until their records need more rows than the staging holds
  task automatic overfill_staging();
    int unsigned rows;
    int unsigned rows_due;

    ready_mode = READY_LOW;
    records_received = 0;
    frames_received = 0;
    update_range(0, 255);
    step(8);
    collect_records(rows_due);
    $display("snapshot %0d: %0d records due in %0d staging rows, drain_ready held low", snapshot_number,
             expected.size(), rows_due);
    start_snapshot();

    // Variable records of one update leave the staging short of full, so a second snapshot follows on the upper
    // counters, updated while the first is scanned. The scan reaches them last, which keeps the wait for rows near
    // the end of the scan.
    if (rows_due < STAGING_ROWS) begin
      fork
        wait_done();
        update_range(256 - UPPER_COUNTERS, 255);
      join
      snapshot_number++;
      step(8);
      collect_records(rows);
      rows_due += rows;
      $display("snapshot %0d: %0d records due in %0d staging rows, drain_ready held low", snapshot_number,
               expected.size(), rows_due);
      start_snapshot();
    end
    if (rows_due <= STAGING_ROWS)
      fail($sformatf("only %0d staging rows due, the case needs more than %0d", rows_due, STAGING_ROWS));

    // Hold the drain for longer than a free scan takes, so the scan must wait for rows
    step(SNAPSHOT_CYCLE_LIMIT);
    if (done_seen)
      fail($sformatf("snap_done with drain_ready low and %0d staging rows due", rows_due));
    if (!drain_valid)
      fail("drain_valid low with the staging full");
    $display("drain released at cycle %0d", cycle);
    ready_mode = READY_RANDOM;

    wait_done(2 * SNAPSHOT_CYCLE_LIMIT);
    drain_all();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("slice drain test, seed %0d", seed);

    for (int index = 0; index < 256; index++) begin
      total_bytes[index] = '0;
      total_packets[index] = '0;
      exported_bytes[index] = '0;
      exported_packets[index] = '0;
      class_of[index] = '0;
    end
    for (int class_number = 0; class_number < 16; class_number++) begin
      byte_threshold[class_number] = 64'd1;
      packet_threshold[class_number] = 64'd1;
    end

    // Reset and wait for the sweep
    rst_n = 1'b0;
    step(16);
    rst_n = 1'b1;
    step(2);
    while (sweep_busy) begin
      if (cycle > 1000)
        fail("sweep_busy still high");
      step();
    end
    step(4);
    if (!upd_ready || drain_valid || snap_done)
      fail($sformatf("slice not idle after the sweep: upd_ready %0b drain_valid %0b snap_done %0b", upd_ready,
                     drain_valid, snap_done));
    $display("sweep over at cycle %0d", cycle);

    // Export class 1 at every snapshot and class 2 only past large deltas
    set_threshold(1, 1'b0, 64'd0);
    set_threshold(2, 1'b0, 64'h1_0000_0000);
    set_threshold(2, 1'b1, 64'd600);
    for (int number = 0; number < 6; number++)
      set_class($urandom % 256, 1);
    for (int number = 0; number < 6; number++)
      set_class($urandom % 256, 2);
    $display("registers written");

    // Stop the drain from before snap_start
    update_burst(40);
    step(8);
    snapshot(READY_LOW);

    // Drain a second snapshot while it is scanned
    update_burst(24);
    step(8);
    snapshot(READY_RANDOM);

    if (done_count != 2)
      fail($sformatf("%0d snap_done pulses for 2 snapshots", done_count));

    // Fill the staging while the drain is stopped
    step(8);
    overfill_staging();
    if (done_count != snapshot_number)
      fail($sformatf("%0d snap_done pulses for %0d snapshots", done_count, snapshot_number));
    $display("BENCH PASS");
    $finish;
  end

endmodule
