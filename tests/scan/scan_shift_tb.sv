// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH, LOADS and CHAIN_LENGTH of the netlist under test
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;

  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] shift_data [(LOADS + 1) * LENGTH];
  logic [CHAINS-1:0] unload [LENGTH];
  logic [LENGTH-1:0] cell_state [CHAINS];

  string vectors;
  string cells_file;
  string unload_file;
  int cells_out;
  int unload_out;

  // sample_cells, which reads every scan cell's QN by instance name
  `include "scan_cells.svh"

  // Functional ports stay open, because the scan input of every flop is selected while scan_en is high
  rma_engine dut (
    .clk        (clk),
    .ctrl_clk   (ctrl_clk),
    .rst_n      (rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One shift clock on both clock ports, data applied at the start and scan_out strobed before the edge
  task automatic shift_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] observed);
    scan_in = data;
    #(PERIOD * 0.4);
    observed = scan_out;
    #(PERIOD * 0.1);
    clk = 1'b1;
    ctrl_clk = 1'b1;
    #(PERIOD * 0.5);
    clk = 1'b0;
    ctrl_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("cells=%s", cells_file) ||
        !$value$plusargs("unload=%s", unload_file)) begin
      $fatal(1, "scan_shift_tb: +vectors, +cells and +unload are required");
    end
    $timeformat(-6, 2, " us", 0);
    $readmemb(vectors, shift_data);
    cells_out = $fopen(cells_file, "w");
    unload_out = $fopen(unload_file, "w");

    clk = 1'b0;
    ctrl_clk = 1'b0;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    // Shift each load in while the one before comes out, then shift the last one out
    for (int load = 0; load <= LOADS; load++) begin
      for (int cycle = 0; cycle < LENGTH; cycle++) begin
        shift_cycle(shift_data[load * LENGTH + cycle], unload[cycle]);
      end
      $display("scan_shift_tb: shift %0d of %0d done at %0t", load + 1, LOADS + 1, $realtime);

      // Record what came out, in shift order
      if (load > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fwrite(unload_out, "%0d %0d ", load - 1, chain);
          for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
            $fwrite(unload_out, "%b", unload[cycle][chain]);
          end
          $fwrite(unload_out, "\n");
        end
      end

      // Record every cell's state, in chain order from scan-in
      if (load < LOADS) begin
        sample_cells();
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fwrite(cells_out, "%0d %0d ", load, chain);
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            $fwrite(cells_out, "%b", cell_state[chain][position]);
          end
          $fwrite(cells_out, "\n");
        end
      end
    end

    $fclose(cells_out);
    $fclose(unload_out);
    $display("scan_shift_tb: finished at %0t", $realtime);
    $finish;
  end

endmodule
