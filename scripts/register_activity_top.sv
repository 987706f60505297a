`timescale 1ns/1ps
module register_activity_top;

  tbd_tb bench ();

  // TRACE OF THE DESIGN
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "register_activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
