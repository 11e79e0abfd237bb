`timescale 1ns/1ps

module phase_probe;

  sth_hub_tb bench ();

  always @(posedge bench.test_ph0_out)
    $display("PHASE ph0_rise %0.3f %b%b", $realtime, bench.test_mode, bench.test_scan_en);

  final
    $display("PHASE end %0.3f", $realtime);

endmodule
