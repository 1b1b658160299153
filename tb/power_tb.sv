// Bench run that ends where its power window ends
`timescale 1ns/1ps

module power_tb;

  bachata_knn_tb bench ();

  initial begin
    longint window_end_ps;

    if (!$value$plusargs("window_end_ps=%d", window_end_ps)) begin
      $error("no +window_end_ps=TIME given");
      $finish;
    end
    #(window_end_ps * 1ps);
    $display("POWER WINDOW END %0d ps", window_end_ps);
    $finish;
  end

endmodule
