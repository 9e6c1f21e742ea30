// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 0.88889;
  localparam real EXPORT_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic clk_export = 1'b0;
  logic rst_n = 1'b0;
  logic rst_export_n = 1'b0;

  always #(CORE_NS / 2) clk = ~clk;

  // Start the export clock out of phase with the core clock
  initial begin
    #(0.3);
    forever #(EXPORT_NS / 2) clk_export = ~clk_export;
  end

`ifdef RESET_SLICE
  localparam int CORE_SIGNALS = 6;
  localparam int EXPORT_SIGNALS = 0;

  logic upd_ready;
  logic snap_done;
  logic sweep_busy;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic drain_valid;
  logic [127:0] drain_data;
  logic drain_last;
  logic [3:0] scan_out;

  // Hold every input idle
  cse_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_index(8'b0),
    .upd_bytes(24'b0),
    .upd_packets(8'b0),
    .snap_start(1'b0),
    .snap_done(snap_done),
    .sweep_busy(sweep_busy),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(10'b0),
    .cfg_wdata(32'b0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .drain_valid(drain_valid),
    .drain_ready(1'b1),
    .drain_data(drain_data),
    .drain_last(drain_last)
  );

  wire [CORE_SIGNALS-1:0] core_signals = {upd_ready, snap_done, sweep_busy, cfg_rvalid, drain_valid, drain_last};
  wire [0:0] export_signals = 1'b0;

  function automatic string core_name(int index);
    string names [CORE_SIGNALS] = '{"drain_last", "drain_valid", "cfg_rvalid", "sweep_busy", "snap_done", "upd_ready"};
    return names[index];
  endfunction

  function automatic string export_name(int index);
    return "";
  endfunction

  wire ready = upd_ready;
`else
`ifdef CSE_SLICES
  // The four-slice top is the only one built with a slice count
  localparam int SLICES = `CSE_SLICES;

  initial begin
    if (SLICES != 4)
      $fatal(1, "reset x: no top of %0d slices", SLICES);
  end
`else
  localparam int SLICES = 8;
`endif
  localparam int CORE_SIGNALS = SLICES + 2 + 5 * SLICES;
  localparam int EXPORT_SIGNALS = 3;
  localparam int CHAINS = 4 * SLICES + 4;

  logic [SLICES-1:0] upd_ready;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic exp_valid;
  logic [127:0] exp_data;
  logic exp_first;
  logic exp_last;
  logic [CHAINS-1:0] scan_out;

  // Hold every input idle, with both sinks ready
`ifdef CSE_SLICES
  cse_top4 dut (
`else
  cse_top dut (
`endif
    .clk(clk),
    .clk_export(clk_export),
    .rst_n(rst_n),
    .rst_export_n(rst_export_n),
    .upd0_valid(1'b0), .upd0_ready(upd_ready[0]), .upd0_index(8'b0), .upd0_bytes(24'b0), .upd0_packets(8'b0),
    .upd1_valid(1'b0), .upd1_ready(upd_ready[1]), .upd1_index(8'b0), .upd1_bytes(24'b0), .upd1_packets(8'b0),
    .upd2_valid(1'b0), .upd2_ready(upd_ready[2]), .upd2_index(8'b0), .upd2_bytes(24'b0), .upd2_packets(8'b0),
    .upd3_valid(1'b0), .upd3_ready(upd_ready[3]), .upd3_index(8'b0), .upd3_bytes(24'b0), .upd3_packets(8'b0),
`ifndef CSE_SLICES
    .upd4_valid(1'b0), .upd4_ready(upd_ready[4]), .upd4_index(8'b0), .upd4_bytes(24'b0), .upd4_packets(8'b0),
    .upd5_valid(1'b0), .upd5_ready(upd_ready[5]), .upd5_index(8'b0), .upd5_bytes(24'b0), .upd5_packets(8'b0),
    .upd6_valid(1'b0), .upd6_ready(upd_ready[6]), .upd6_index(8'b0), .upd6_bytes(24'b0), .upd6_packets(8'b0),
    .upd7_valid(1'b0), .upd7_ready(upd_ready[7]), .upd7_index(8'b0), .upd7_bytes(24'b0), .upd7_packets(8'b0),
`endif
    .cfg_in_valid(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(32'b0),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .cfg_out_data(cfg_out_data),
    .exp_valid(exp_valid),
    .exp_ready(1'b1),
    .exp_data(exp_data),
    .exp_first(exp_first),
    .exp_last(exp_last),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Gather the slices' control outputs by name
  `define SLICE_OUTPUTS(k) dut.u_slice``k.snap_done, dut.u_slice``k.sweep_busy, dut.u_slice``k.cfg_rvalid, \
    dut.u_slice``k.drain_valid, dut.u_slice``k.drain_last

  wire [CORE_SIGNALS-1:0] core_signals = {
`ifndef CSE_SLICES
    `SLICE_OUTPUTS(7), `SLICE_OUTPUTS(6), `SLICE_OUTPUTS(5), `SLICE_OUTPUTS(4),
`endif
    `SLICE_OUTPUTS(3), `SLICE_OUTPUTS(2), `SLICE_OUTPUTS(1), `SLICE_OUTPUTS(0),
    cfg_out_valid, cfg_in_ready, upd_ready
  };
  wire [EXPORT_SIGNALS-1:0] export_signals = {exp_last, exp_first, exp_valid};

  function automatic string core_name(int index);
    string slice_names [5] = '{"drain_last", "drain_valid", "cfg_rvalid", "sweep_busy", "snap_done"};
    if (index < SLICES)
      return $sformatf("upd%0d_ready", index);
    if (index == SLICES)
      return "cfg_in_ready";
    if (index == SLICES + 1)
      return "cfg_out_valid";
    return $sformatf("u_slice%0d.%s", (index - SLICES - 2) / 5, slice_names[(index - SLICES - 2) % 5]);
  endfunction

  function automatic string export_name(int index);
    string names [3] = '{"exp_valid", "exp_first", "exp_last"};
    return names[index];
  endfunction

  wire ready = &upd_ready && cfg_in_ready;
`endif

  int core_unknown [CORE_SIGNALS];
  int export_unknown [EXPORT_SIGNALS > 0 ? EXPORT_SIGNALS : 1];
  int first_unknown [CORE_SIGNALS];
  int core_known_at = -1;
  int ready_at = -1;
  bit checking = 1'b0;
  int core_cycle = 0;
  int export_cycle = 0;

  always @(posedge clk) core_cycle++;
  always @(posedge clk_export) export_cycle++;

  // Sample between rising edges, because the outputs change only on them
  always @(negedge clk) begin
    if (core_known_at < 0 && !$isunknown(core_signals))
      core_known_at = core_cycle;
    if (checking) begin
      for (int index = 0; index < CORE_SIGNALS; index++) begin
        if ($isunknown(core_signals[index])) begin
          if (core_unknown[index] == 0)
            first_unknown[index] = core_cycle;
          core_unknown[index]++;
        end
      end
      if (ready_at < 0 && ready === 1'b1)
        ready_at = core_cycle;
    end
  end

  always @(negedge clk_export) begin
    if (checking) begin
      for (int index = 0; index < EXPORT_SIGNALS; index++)
        if ($isunknown(export_signals[index]))
          export_unknown[index]++;
    end
  end

  initial begin
    int released_core;
    int failed;

    foreach (core_unknown[index]) core_unknown[index] = 0;
    foreach (export_unknown[index]) export_unknown[index] = 0;
    $display("reset x: %0d core and %0d export control outputs", CORE_SIGNALS, EXPORT_SIGNALS);

    // Hold both resets for 16 rising edges of each clock
    while (core_cycle < RESET_CYCLES || export_cycle < RESET_CYCLES)
      @(posedge clk or posedge clk_export);
    #(0.1);
    rst_n = 1'b1;
    rst_export_n = 1'b1;
    released_core = core_cycle;
    checking = 1'b1;
    $display("reset x: released both resets after %0d core and %0d export cycles", core_cycle, export_cycle);
    if (core_known_at >= 0)
      $display("reset x: every core control output known from core cycle %0d", core_known_at);

    // Watch the idle design past the sweep
    // The sweep holds every ready low for 256 cycles and can hide a flop left unknown until it ends.
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Report each output
    failed = 0;
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      if (core_unknown[index] > 0) begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d core cycles, first %0d cycles after the release", core_name(index),
                 core_unknown[index], CHECK_CYCLES, first_unknown[index] - released_core);
      end
    end
    for (int index = 0; index < EXPORT_SIGNALS; index++) begin
      if (export_unknown[index] > 0) begin
        failed++;
        $display("FAIL %s: unknown in %0d export cycles", export_name(index), export_unknown[index]);
      end
    end
    if (ready_at >= 0)
      $display("reset x: ready high %0d core cycles after the release", ready_at - released_core);
    else
      $display("reset x: ready still low %0d core cycles after the release", CHECK_CYCLES);
    if (failed > 0) begin
      $error("reset x: %0d of %0d control outputs unknown after the release", failed, CORE_SIGNALS + EXPORT_SIGNALS);
      $display("RESET X FAIL");
    end else begin
      $display("PASS %0d control outputs known in every cycle for %0d core cycles after the release",
               CORE_SIGNALS + EXPORT_SIGNALS, CHECK_CYCLES);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
