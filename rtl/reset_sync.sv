// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Sample the pin twice before use
  always_ff @(posedge clk) begin
    meta_q <= reset_in_n;
    sync_q <= meta_q;
  end

  assign reset = !sync_q;

endmodule
