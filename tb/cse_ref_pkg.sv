// Skiddaw-CSE reference model

`timescale 1ns/1ps

package cse_ref_pkg;

  localparam int COUNTERS = 256;
  localparam int THRESHOLD_CLASSES = 16;
  localparam int FRAME_RECORDS = 16;

  localparam bit [3:0] OP_WRITE_THRESHOLD = 4'h1;
  localparam bit [3:0] OP_READ_THRESHOLD = 4'h2;
  localparam bit [3:0] OP_WRITE_CLASS = 4'h3;
  localparam bit [3:0] OP_READ_CLASS = 4'h4;
  localparam bit [3:0] OP_SNAPSHOT = 4'h5;
  localparam bit [3:0] OP_READ_STATUS = 4'h6;

  localparam bit [3:0] STATUS_OK = 4'd0;
  localparam bit [3:0] STATUS_BUSY = 4'd1;
  localparam bit [3:0] STATUS_BAD_OPCODE = 4'd2;
  localparam bit [3:0] STATUS_BAD_ARGUMENT = 4'd3;

  localparam int FORMAT_FIXED = 0;
  localparam int FORMAT_VARIABLE = 1;

  localparam bit [7:0] FRAME_TYPE = 8'hC5;

  typedef bit [63:0] u64;
  typedef byte unsigned byte_string[$];
  typedef bit [127:0] beat_list[$];
  typedef bit [31:0] word_list[$];

  // Command word fields
  function automatic bit [31:0] command_word(bit [3:0] opcode, int slice = 0, bit all_slices = 1'b0,
                                             int class_id = 0, bit kind = 1'b0, int index = 0);
    bit [31:0] word;
    word = '0;
    word[31:28] = opcode;
    word[27:25] = slice[2:0];
    word[24] = all_slices;
    word[23:20] = class_id[3:0];
    word[16] = kind;
    word[15:8] = index[7:0];
    return word;
  endfunction

  function automatic int command_length(bit [31:0] word);
    return (word[31:28] == OP_WRITE_THRESHOLD) ? 3 : 1;
  endfunction

  function automatic bit [31:0] response_word(bit [3:0] opcode, bit [3:0] status, bit [15:0] value = '0,
                                              bit busy = 1'b0);
    bit [31:0] word;
    word = '0;
    word[31:28] = opcode;
    word[27:24] = status;
    word[17] = busy;
    word[15:0] = value;
    return word;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned data);
    crc = crc ^ {24'b0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32(byte_string data);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_byte(crc, data[i]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic void append_beat(ref byte_string data, input bit [127:0] beat);
    for (int i = 15; i >= 0; i--)
      data.push_back(beat[8*i +: 8]);
  endfunction

  function automatic void append_value(ref byte_string data, input u64 value, input int length);
    for (int i = length - 1; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  function automatic int byte_length(u64 value);
    int length;
    length = 0;
    for (int i = 0; i < 8; i++)
      if (value[8*i +: 8] != 8'd0)
        length = i + 1;
    return length;
  endfunction

  function automatic string format_name(int format);
    return (format == FORMAT_FIXED) ? "fixed" : "variable";
  endfunction

  // Random source, the same in every simulator
  class cse_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      return (limit == 0) ? 0 : int'(value[63:32] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class cse_record;
    bit [7:0] index;
    bit [3:0] class_id;
    u64 byte_delta;
    u64 packet_delta;

    function new(bit [7:0] index, bit [3:0] class_id, u64 byte_delta, u64 packet_delta);
      this.index = index;
      this.class_id = class_id;
      this.byte_delta = byte_delta;
      this.packet_delta = packet_delta;
    endfunction

    function void pack(int format, ref byte_string data);
      int byte_count;
      int packet_count;
      if (format == FORMAT_FIXED) begin
        data.push_back(index);
        data.push_back({4'b0, class_id});
        append_value(data, byte_delta, 8);
        append_value(data, packet_delta, 8);
      end else begin
        byte_count = byte_length(byte_delta);
        packet_count = byte_length(packet_delta);
        data.push_back(index);
        data.push_back({byte_count[3:0], packet_count[3:0]});
        append_value(data, byte_delta, byte_count);
        append_value(data, packet_delta, packet_count);
      end
    endfunction

    function string describe();
      return $sformatf("counter %0d class %0d bytes 0x%0h packets 0x%0h", index, class_id, byte_delta,
                       packet_delta);
    endfunction
  endclass

  class cse_frame;
    int slice;
    bit [15:0] snapshot;
    cse_record records[$];

    function new(int slice, bit [15:0] snapshot);
      this.slice = slice;
      this.snapshot = snapshot;
    endfunction

    function void payload(int format, ref byte_string data);
      data.delete();
      foreach (records[i])
        records[i].pack(format, data);
      while (data.size() % 16 != 0)
        data.push_back(8'h00);
    endfunction

    function bit [127:0] header(int format, bit [15:0] sequence_number, int payload_beats);
      bit [127:0] beat;
      int record_count;
      record_count = records.size();
      beat = '0;
      beat[127:120] = FRAME_TYPE;
      beat[119:116] = format[3:0];
      beat[115:112] = slice[3:0];
      beat[111:96] = snapshot;
      beat[95:80] = sequence_number;
      beat[79:72] = record_count[7:0];
      beat[71:64] = payload_beats[7:0];
      return beat;
    endfunction

    // Header, payload and trailer, as they leave the export port
    function void build(int format, bit [15:0] sequence_number, ref beat_list beats);
      byte_string data;
      byte_string covered;
      bit [127:0] beat;
      int payload_beats;
      payload(format, data);
      payload_beats = data.size() / 16;
      beats.delete();
      beats.push_back(header(format, sequence_number, payload_beats));
      for (int j = 0; j < payload_beats; j++) begin
        for (int i = 0; i < 16; i++)
          beat[127 - 8*i -: 8] = data[16*j + i];
        beats.push_back(beat);
      end
      foreach (beats[j])
        append_beat(covered, beats[j]);
      beats.push_back({96'b0, crc32(covered)});
    endfunction

    function string describe();
      if (records.size() == 0)
        return $sformatf("slice %0d snapshot %0d, empty", slice, snapshot);
      return $sformatf("slice %0d snapshot %0d, %0d records from counter %0d", slice, snapshot, records.size(),
                       records[0].index);
    endfunction
  endclass

  class cse_slice_model;
    int number;
    u64 live_bytes[COUNTERS];
    u64 live_packets[COUNTERS];
    u64 frozen_bytes[COUNTERS];
    u64 frozen_packets[COUNTERS];
    u64 last_bytes[COUNTERS];
    u64 last_packets[COUNTERS];
    u64 threshold_bytes[THRESHOLD_CLASSES];
    u64 threshold_packets[THRESHOLD_CLASSES];
    bit [3:0] class_map[COUNTERS];

    function new(int number);
      this.number = number;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < COUNTERS; i++) begin
        live_bytes[i] = '0;
        live_packets[i] = '0;
        frozen_bytes[i] = '0;
        frozen_packets[i] = '0;
        last_bytes[i] = '0;
        last_packets[i] = '0;
        class_map[i] = '0;
      end
      for (int c = 0; c < THRESHOLD_CLASSES; c++) begin
        threshold_bytes[c] = 64'd1;
        threshold_packets[c] = 64'd1;
      end
    endfunction

    function void update(bit [7:0] index, bit [23:0] bytes, bit [7:0] packets);
      live_bytes[index] = live_bytes[index] + {40'b0, bytes};
      live_packets[index] = live_packets[index] + {56'b0, packets};
    endfunction

    function void freeze();
      for (int i = 0; i < COUNTERS; i++) begin
        frozen_bytes[i] = live_bytes[i];
        frozen_packets[i] = live_packets[i];
      end
    endfunction

    function u64 pending_bytes(int index);
      return live_bytes[index] - last_bytes[index];
    endfunction

    function bit passes(int index);
      u64 byte_delta;
      u64 packet_delta;
      int class_id;
      byte_delta = frozen_bytes[index] - last_bytes[index];
      packet_delta = frozen_packets[index] - last_packets[index];
      class_id = class_map[index];
      return (byte_delta >= threshold_bytes[class_id]) || (packet_delta >= threshold_packets[class_id]);
    endfunction

    // Scan the frozen counters in index order and cut the records into frames
    function void scan(bit [15:0] snapshot, ref cse_frame frames[$]);
      cse_frame frame;
      cse_record record;
      frame = null;
      for (int i = 0; i < COUNTERS; i++) begin
        if (!passes(i))
          continue;
        record = new(i[7:0], class_map[i], frozen_bytes[i] - last_bytes[i], frozen_packets[i] - last_packets[i]);
        last_bytes[i] = frozen_bytes[i];
        last_packets[i] = frozen_packets[i];
        if (frame == null)
          frame = new(number, snapshot);
        frame.records.push_back(record);
        if (frame.records.size() == FRAME_RECORDS) begin
          frames.push_back(frame);
          frame = null;
        end
      end
      if (frame != null)
        frames.push_back(frame);
    endfunction
  endclass

  // The top, with SLICES slices
  // The slice field keeps its three bits, so a threshold or class command can name a slice the top does not have.
  class cse_model #(int SLICES = 8);
    cse_slice_model slices[SLICES];
    int unsigned snapshots_accepted;
    bit busy;

    function new();
      for (int s = 0; s < SLICES; s++)
        slices[s] = new(s);
      reset();
    endfunction

    function void reset();
      foreach (slices[s])
        slices[s].reset();
      snapshots_accepted = 0;
      busy = 1'b0;
    endfunction

    function bit [15:0] last_snapshot();
      return (snapshots_accepted == 0) ? 16'hFFFF : 16'(snapshots_accepted - 1);
    endfunction

    function bit [31:0] status_word();
      return response_word(OP_READ_STATUS, STATUS_OK, last_snapshot(), busy);
    endfunction

    // Execute one whole command packet
    function void execute(word_list words, ref word_list response, output bit started);
      bit [3:0] opcode;
      int slice;
      bit all_slices;
      int class_id;
      bit kind;
      int index;
      bit slice_bad;
      bit write_slice_bad;
      u64 value;
      opcode = words[0][31:28];
      slice = words[0][27:25];
      all_slices = words[0][24];
      class_id = words[0][23:20];
      kind = words[0][16];
      index = words[0][15:8];
      // A write to all slices ignores the slice field, and a read never does
      slice_bad = slice >= SLICES;
      write_slice_bad = slice_bad && !all_slices;
      started = 1'b0;
      response.delete();
      case (opcode)
        OP_WRITE_THRESHOLD: begin
          if (class_id >= THRESHOLD_CLASSES || write_slice_bad) begin
            response.push_back(response_word(opcode, STATUS_BAD_ARGUMENT));
          end else if (busy) begin
            response.push_back(response_word(opcode, STATUS_BUSY));
          end else begin
            value = {words[1], words[2]};
            for (int s = 0; s < SLICES; s++) begin
              if (!(all_slices || s == slice))
                continue;
              if (kind)
                slices[s].threshold_packets[class_id] = value;
              else
                slices[s].threshold_bytes[class_id] = value;
            end
            response.push_back(response_word(opcode, STATUS_OK));
          end
        end
        OP_READ_THRESHOLD: begin
          if (class_id >= THRESHOLD_CLASSES || slice_bad) begin
            response.push_back(response_word(opcode, STATUS_BAD_ARGUMENT));
          end else begin
            value = kind ? slices[slice].threshold_packets[class_id] : slices[slice].threshold_bytes[class_id];
            response.push_back(response_word(opcode, STATUS_OK));
            response.push_back(value[63:32]);
            response.push_back(value[31:0]);
          end
        end
        OP_WRITE_CLASS: begin
          if (class_id >= THRESHOLD_CLASSES || write_slice_bad) begin
            response.push_back(response_word(opcode, STATUS_BAD_ARGUMENT));
          end else if (busy) begin
            response.push_back(response_word(opcode, STATUS_BUSY));
          end else begin
            for (int s = 0; s < SLICES; s++)
              if (all_slices || s == slice)
                slices[s].class_map[index] = class_id[3:0];
            response.push_back(response_word(opcode, STATUS_OK));
          end
        end
        OP_READ_CLASS: begin
          if (slice_bad)
            response.push_back(response_word(opcode, STATUS_BAD_ARGUMENT));
          else
            response.push_back(response_word(opcode, STATUS_OK, {12'b0, slices[slice].class_map[index]}));
        end
        OP_SNAPSHOT: begin
          if (busy) begin
            response.push_back(response_word(opcode, STATUS_BUSY));
          end else begin
            busy = 1'b1;
            snapshots_accepted++;
            started = 1'b1;
          end
        end
        OP_READ_STATUS: begin
          response.push_back(status_word());
        end
        default: begin
          response.push_back(response_word(opcode, STATUS_BAD_OPCODE));
        end
      endcase
    endfunction

    function void freeze();
      foreach (slices[s])
        slices[s].freeze();
    endfunction

    function bit [31:0] done_word();
      return response_word(OP_SNAPSHOT, STATUS_OK, last_snapshot());
    endfunction
  endclass

endpackage
