// Update pipeline

module cse_update_pipe (
  input  logic             clk,
  input  logic             rst,

  // read stage, from the port register
  input  logic             read_update,
  input  logic             read_scan,
  input  logic [7:0]       read_index,
  input  logic [23:0]      read_bytes,
  input  logic [7:0]       read_packets,
  input  logic             read_copy,

  // live memories
  output logic [1:0]       live_read_enable,
  output logic [6:0]       live_read_row,
  input  logic [1:0][63:0] live_read_bytes,
  input  logic [1:0][63:0] live_read_packets,
  output logic [1:0]       live_write_enable,
  output logic [6:0]       live_write_row,
  output logic [63:0]      live_write_bytes,
  output logic [63:0]      live_write_packets,

  // shadow copy
  output logic             copy_write,
  output logic [7:0]       copy_index,
  output logic [63:0]      copy_bytes,
  output logic [63:0]      copy_packets,

  // old value in the add stage, for the scanner
  output logic [63:0]      old_bytes,
  output logic [63:0]      old_packets,

  output logic             busy,
  output logic             sweep_busy
);

  logic        add_valid;
  logic [7:0]  add_index;
  logic [23:0] add_bytes;
  logic [7:0]  add_packets;
  logic        add_copy;
  logic        take_result;
  logic        take_written;
  logic [1:0]  take_bank;

  logic        write_valid;
  logic [7:0]  write_index;
  logic        write_copy;
  logic [63:0] write_bytes;
  logic [63:0] write_packets;
  logic [63:0] write_old_bytes;
  logic [63:0] write_old_packets;

  logic [63:0] written_bytes;
  logic [63:0] written_packets;

  logic        sweep_active;
  logic [6:0]  sweep_row;

  // Read both macros of the bank
  assign live_read_enable[0] = (read_update | read_scan) & ~read_index[0];
  assign live_read_enable[1] = (read_update | read_scan) & read_index[0];
  assign live_read_row = read_index[7:1];

  // Compare with the add and write stages
  logic hit_add;
  logic hit_write;
  assign hit_add = add_valid & (add_index == read_index);
  assign hit_write = write_valid & (write_index == read_index);

  // Register the read stage with one-hot operand selects
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_copy <= 1'b0;
    end else begin
      add_valid <= read_update;
      add_copy <= read_update & read_copy;
    end
  end

  always_ff @(posedge clk) begin
    add_index <= read_index;
    add_bytes <= read_bytes;
    add_packets <= read_packets;
    take_result <= hit_add;
    take_written <= ~hit_add & hit_write;
    take_bank[0] <= ~hit_add & ~hit_write & ~read_index[0];
    take_bank[1] <= ~hit_add & ~hit_write & read_index[0];
  end

  // Select the operand
  // The register file returns the old word when a write lands on the read edge, so the word written on that edge
  // is kept for one more cycle as the second bypass source.
  assign old_bytes = ({64{take_result}} & write_bytes)
                   | ({64{take_written}} & written_bytes)
                   | ({64{take_bank[0]}} & live_read_bytes[0])
                   | ({64{take_bank[1]}} & live_read_bytes[1]);
  assign old_packets = ({64{take_result}} & write_packets)
                     | ({64{take_written}} & written_packets)
                     | ({64{take_bank[0]}} & live_read_packets[0])
                     | ({64{take_bank[1]}} & live_read_packets[1]);

  // Add the increments
  // Only the low bits take a full adder; the high bits are incremented beside it and picked by its carry, which
  // keeps the loop through the add-stage bypass short.
  logic [24:0] bytes_low;
  logic [39:0] bytes_high;
  logic [8:0]  packets_low;
  logic [55:0] packets_high;
  logic [63:0] sum_bytes;
  logic [63:0] sum_packets;

  assign bytes_low = {1'b0, old_bytes[23:0]} + {1'b0, add_bytes};
  assign bytes_high = old_bytes[63:24] + 40'd1;
  assign sum_bytes = {bytes_low[24] ? bytes_high : old_bytes[63:24], bytes_low[23:0]};

  assign packets_low = {1'b0, old_packets[7:0]} + {1'b0, add_packets};
  assign packets_high = old_packets[63:8] + 56'd1;
  assign sum_packets = {packets_low[8] ? packets_high : old_packets[63:8], packets_low[7:0]};

  // Register the write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_copy <= 1'b0;
    end else begin
      write_valid <= add_valid;
      write_copy <= add_copy;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= add_index;
    write_bytes <= sum_bytes;
    write_packets <= sum_packets;
    write_old_bytes <= old_bytes;
    write_old_packets <= old_packets;
  end

  // Keep the value written on this edge
  always_ff @(posedge clk) begin
    written_bytes <= write_bytes;
    written_packets <= write_packets;
  end

  // Sweep zeros into every row after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  // Write the live row, or both banks during the sweep
  assign live_write_enable[0] = sweep_active | (write_valid & ~write_index[0]);
  assign live_write_enable[1] = sweep_active | (write_valid & write_index[0]);
  assign live_write_row = sweep_active ? sweep_row : write_index[7:1];
  assign live_write_bytes = sweep_active ? 64'd0 : write_bytes;
  assign live_write_packets = sweep_active ? 64'd0 : write_packets;

  // Copy the old value into the shadow
  assign copy_write = write_copy;
  assign copy_index = write_index;
  assign copy_bytes = write_old_bytes;
  assign copy_packets = write_old_packets;

  assign busy = add_valid | write_valid;
  assign sweep_busy = sweep_active;

endmodule
