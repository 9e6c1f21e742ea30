// Configuration receiver

module cse_cfg_rx #(
  parameter int THRESHOLD_CLASSES = cse_config_pkg::THRESHOLD_CLASSES
) (
  input  logic        clk,
  input  logic        stop,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  input  logic        sweeps_done,
  output logic        snap,
  output logic        access_valid,
  output logic [7:0]  access_slices,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        job_valid,
  output logic [1:0]  job_kind,
  output logic [31:0] job_word,
  input  logic        job_done,
  input  logic        done_accepted,
  output logic        busy,
  output logic        command_expected,
  output logic [15:0] snap_number
);

  localparam logic [3:0] WRITE_THRESHOLD = 4'h1;
  localparam logic [3:0] READ_THRESHOLD = 4'h2;
  localparam logic [3:0] WRITE_CLASS = 4'h3;
  localparam logic [3:0] READ_CLASS = 4'h4;
  localparam logic [3:0] SNAPSHOT = 4'h5;
  localparam logic [3:0] READ_STATUS = 4'h6;

  localparam logic [3:0] OK = 4'h0;
  localparam logic [3:0] BUSY = 4'h1;
  localparam logic [3:0] BAD_OPCODE = 4'h2;
  localparam logic [3:0] BAD_ARGUMENT = 4'h3;

  localparam logic [1:0] JOB_WORD = 2'd0;
  localparam logic [1:0] JOB_CLASS = 2'd1;
  localparam logic [1:0] JOB_THRESHOLD = 2'd2;

  logic        ready_q;
  logic        transfer;
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        word_busy_q;
  logic        word_clk;
  logic [1:0]  position_q;
  logic [8:0]  command_q;
  logic [31:0] high_q;
  logic        command_clk;
  logic        high_clk;
  logic        second_q;
  logic        second_write_q;
  logic [9:0]  second_addr_q;
  logic [7:0]  second_slices_q;
  logic        second_clk;
  logic        waiting_q;
  logic        busy_q;
  logic [15:0] snap_number_q;
  logic [15:0] snap_number_next_q;
  logic        number_clk;

  // Decoded command word
  logic [3:0]  opcode;
  logic [7:0]  one_slice;
  logic [7:0]  write_slices;
  logic        class_bad;
  logic [9:0]  threshold_addr;
  logic [9:0]  class_addr;

  // Decode results
  logic        save_command;
  logic        save_high;
  logic        first_valid;
  logic        first_write;
  logic [9:0]  first_addr;
  logic [31:0] first_wdata;
  logic [7:0]  first_slices;
  logic        issue_second;
  logic        accept_snapshot;

  // Take one word at a time; ready drops for the decode cycle after every word
  assign transfer = cfg_in_valid && ready_q;
  assign cfg_in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (stop || rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sweeps_done && !transfer && !word_valid_q && !second_q && !(waiting_q && !job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= transfer;
    end
  end

  cse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Keep the busy flag as it was at the accepting edge
  always_ff @(posedge word_clk) begin
    word_q <= cfg_in_data;
    word_busy_q <= busy_q;
  end

  // Decode fields
  assign opcode = word_q[31:28];
  assign one_slice = 8'b1 << word_q[27:25];
  assign class_bad = 32'(word_q[23:20]) >= THRESHOLD_CLASSES;
  assign class_addr = {2'b10, word_q[15:8]};
  assign write_slices = command_q[5] ? 8'hFF : 8'b1 << command_q[8:6];
  assign threshold_addr = {4'b0000, command_q[4:1], command_q[0], 1'b1};

  // Act on the word; a command executes at its last word
  always_comb begin
    save_command = 1'b0;
    save_high = 1'b0;
    first_valid = 1'b0;
    first_write = 1'b0;
    first_addr = 10'b0;
    first_wdata = 32'b0;
    first_slices = 8'b0;
    issue_second = 1'b0;
    accept_snapshot = 1'b0;
    job_valid = 1'b0;
    job_kind = JOB_WORD;
    job_word = {opcode, OK, 24'b0};
    if (word_valid_q && position_q == 2'd0) begin
      case (opcode)
        WRITE_THRESHOLD: begin
          save_command = 1'b1;
        end
        READ_THRESHOLD: begin
          job_valid = 1'b1;
          if (class_bad) begin
            job_word = {opcode, BAD_ARGUMENT, 24'b0};
          end else begin
            job_kind = JOB_THRESHOLD;
            first_valid = 1'b1;
            first_addr = {4'b0000, word_q[23:20], word_q[16], 1'b1};
            first_slices = one_slice;
            issue_second = 1'b1;
          end
        end
        WRITE_CLASS: begin
          job_valid = 1'b1;
          if (class_bad) begin
            job_word = {opcode, BAD_ARGUMENT, 24'b0};
          end else if (word_busy_q) begin
            job_word = {opcode, BUSY, 24'b0};
          end else begin
            first_valid = 1'b1;
            first_write = 1'b1;
            first_addr = class_addr;
            first_wdata = {28'b0, word_q[23:20]};
            first_slices = word_q[24] ? 8'hFF : one_slice;
          end
        end
        READ_CLASS: begin
          job_valid = 1'b1;
          job_kind = JOB_CLASS;
          first_valid = 1'b1;
          first_addr = class_addr;
          first_slices = one_slice;
        end
        SNAPSHOT: begin
          if (word_busy_q) begin
            job_valid = 1'b1;
            job_word = {opcode, BUSY, 24'b0};
          end else begin
            accept_snapshot = 1'b1;
          end
        end
        READ_STATUS: begin
          job_valid = 1'b1;
          job_word = {opcode, OK, 6'b0, word_busy_q, 1'b0, snap_number_q};
        end
        default: begin
          job_valid = 1'b1;
          job_word = {opcode, BAD_OPCODE, 24'b0};
        end
      endcase
    end
    if (word_valid_q && position_q == 2'd1) begin
      save_high = 1'b1;
    end
    if (word_valid_q && position_q == 2'd2) begin
      job_valid = 1'b1;
      job_word = {WRITE_THRESHOLD, OK, 24'b0};
      if (32'(command_q[4:1]) >= THRESHOLD_CLASSES) begin
        job_word = {WRITE_THRESHOLD, BAD_ARGUMENT, 24'b0};
      end else if (word_busy_q) begin
        job_word = {WRITE_THRESHOLD, BUSY, 24'b0};
      end else begin
        first_valid = 1'b1;
        first_write = 1'b1;
        first_addr = threshold_addr;
        first_wdata = high_q;
        first_slices = write_slices;
        issue_second = 1'b1;
      end
    end
  end

  // Track the words of WRITE_THRESHOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= 2'd0;
    end else if (save_command) begin
      position_q <= 2'd1;
    end else if (save_high) begin
      position_q <= 2'd2;
    end else if (word_valid_q) begin
      position_q <= 2'd0;
    end
  end

  cse_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (save_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Keep slice, all-slices, class and kind of the command word
  always_ff @(posedge command_clk) begin
    command_q <= {word_q[27:20], word_q[16]};
  end

  cse_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (save_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_q <= word_q;
  end

  // Second access of a threshold: the low half, one cycle after the high half
  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= issue_second;
    end
  end

  cse_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (issue_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_write_q <= first_write;
    second_addr_q <= {first_addr[9:1], 1'b0};
    second_slices_q <= first_slices;
  end

  assign access_valid = first_valid || second_q;
  assign access_write = second_q ? second_write_q : first_write;
  assign access_addr = second_q ? second_addr_q : first_addr;
  assign access_wdata = second_q ? word_q : first_wdata;
  assign access_slices = second_q ? second_slices_q : first_slices;

  // Wait for the response to be accepted before the next command
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
    end else if (job_valid) begin
      waiting_q <= 1'b1;
    end else if (job_done) begin
      waiting_q <= 1'b0;
    end
  end

  // Busy from an accepted SNAPSHOT until its done status is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (accept_snapshot) begin
      busy_q <= 1'b1;
    end else if (done_accepted) begin
      busy_q <= 1'b0;
    end
  end

  // Number the snapshots. The next number is kept ready and the registers are loaded through their own
  // gate, so the increment is off the decode path.
  cse_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (accept_snapshot || rst),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (rst) begin
      snap_number_q <= 16'hFFFF;
      snap_number_next_q <= 16'h0000;
    end else begin
      snap_number_q <= snap_number_next_q;
      snap_number_next_q <= snap_number_next_q + 16'd1;
    end
  end

  assign snap = accept_snapshot;
  assign busy = busy_q;
  assign command_expected = position_q == 2'd0;
  assign snap_number = snap_number_q;

endmodule
