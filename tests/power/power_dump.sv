// Activity dump of the workload run

`timescale 1ns/1ps

module power_dump;

  string path = "workload.vcd";

  // The four-slice top is the only one built with a slice count
`ifdef CSE_SLICES
  initial begin
    if (`CSE_SLICES != 4)
      $fatal(1, "power dump: no top of %0d slices", `CSE_SLICES);
  end
`endif

  // Dump the nets of the top and of each slice, without the cells' own ports
  // The power script hands each net's value to every pin on it, so the ports inside the cells would only make the
  // dump about fourteen times larger.
  initial begin
    void'($value$plusargs("power_vcd=%s", path));
    $dumpfile(path);
    $dumpvars(1, tb_cse.dut);
    $dumpvars(1, tb_cse.dut.u_slice0);
    $dumpvars(1, tb_cse.dut.u_slice1);
    $dumpvars(1, tb_cse.dut.u_slice2);
    $dumpvars(1, tb_cse.dut.u_slice3);
`ifndef CSE_SLICES
    $dumpvars(1, tb_cse.dut.u_slice4);
    $dumpvars(1, tb_cse.dut.u_slice5);
    $dumpvars(1, tb_cse.dut.u_slice6);
    $dumpvars(1, tb_cse.dut.u_slice7);
`endif
  end

endmodule
