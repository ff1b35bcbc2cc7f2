`timescale 1ns/1ps
// Workload activity of a netlist

module power_activity_tb;

  string saif_file = "activity.saif";

  flexe_deskew_tb bench ();

  // Count toggles of every net and cell pin from time zero to the end
  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
