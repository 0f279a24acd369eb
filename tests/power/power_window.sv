// Power window end

`timescale 1ns/1ps

module power_window;
  real end_ns;

  // End the run at the window's end, so that the activity covers the window alone
  initial begin
    if ($value$plusargs("power_to_ns=%f", end_ns)) begin
      #(end_ns);
      $display("power_window: run ended at %0t", $realtime);
      $finish;
    end
  end

endmodule
