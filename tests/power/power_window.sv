// Power window end

`timescale 1ns/1ps

module power_window;
  real end_ns;

  // End the run with the window
  initial begin
    if ($value$plusargs("power_to_ns=%f", end_ns)) begin
      #(end_ns);
      $display("power_window: run ended at %0t", $realtime);
      $finish;
    end
  end

endmodule
