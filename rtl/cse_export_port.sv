// Export port

module cse_export_port (
  input  logic         clk_export,
  input  logic         export_rst,
  input  logic         scan_en,
  input  logic         stop,
  input  logic         head_valid,
  input  logic [129:0] head_word,
  output logic         head_pop,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [127:0] exp_data,
  output logic         exp_first,
  output logic         exp_last
);

  logic port_clk;
  logic load;

  // Take the next word whenever the port register is empty or being emptied
  assign load = head_valid && (!exp_valid || exp_ready);
  assign head_pop = load;

  always_ff @(posedge clk_export) begin
    if (export_rst || stop) begin
      exp_valid <= 1'b0;
    end else if (load) begin
      exp_valid <= 1'b1;
    end else if (exp_ready) begin
      exp_valid <= 1'b0;
    end
  end

  // Output word, cleared in reset so the port never shows unknown bits
  cse_clock_gate u_port_gate (
    .clk         (clk_export),
    .enable      (load || export_rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (export_rst) begin
      exp_data <= '0;
      exp_first <= 1'b0;
      exp_last <= 1'b0;
    end else begin
      exp_data <= head_word[127:0];
      exp_first <= head_word[129];
      exp_last <= head_word[128];
    end
  end

endmodule
