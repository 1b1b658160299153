// Idle gate rules of the power testbench in the runs of both ratings
`timescale 1ns/1ps

module bachata_knn_idle_tb;

  bachata_knn_power_tb power ();

  // The power testbench turns its gate rules on only for the run names idle
  // and twolane. We force them on for the 1.5 GHz cases of the same runs, and
  // fail any other run, which would check nothing that the power testbench
  // does not.
  initial begin
    wait (power.bench.case_loaded);
    if (power.bench.test_name inside {"idle", "twolane", "idle_1500", "twolane_1500"})
      force power.idle_checks = 1'b1;
    else
      $error("test=%s has no idle gate rules", power.bench.test_name);
  end

endmodule
