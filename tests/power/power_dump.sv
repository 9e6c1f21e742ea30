// Activity dump of the workload run

`timescale 1ns/1ps

module power_dump;

  string path = "workload.vcd";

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
    $dumpvars(1, tb_cse.dut.u_slice4);
    $dumpvars(1, tb_cse.dut.u_slice5);
    $dumpvars(1, tb_cse.dut.u_slice6);
    $dumpvars(1, tb_cse.dut.u_slice7);
  end

endmodule
