// Register dump over the workload window

`timescale 1ns/1ps

module register_dump;
  real start_ns;
  real end_ns;
  string file_name;

  // Dump the engine from the window start to its end
  initial begin
    if (!$value$plusargs("dump_file=%s", file_name)) begin
      file_name = "registers.vcd";
    end
    if ($value$plusargs("dump_from_ns=%f", start_ns) && $value$plusargs("dump_to_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, rma_tb.dut);
      $display("register_dump: dump started at %0t", $realtime);
      #(end_ns - start_ns);
      $dumpoff;
      $display("register_dump: dump ended at %0t", $realtime);
      $finish;
    end
  end

endmodule
