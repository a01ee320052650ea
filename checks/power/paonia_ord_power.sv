`timescale 1ns/1ps

module paonia_ord_power;

  paonia_ord_tb bench ();

  // The whole run is dumped. The steady window is cut out afterwards,
  // because the bench prints its bounds only as it passes them.
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
