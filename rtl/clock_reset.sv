// Clocks and resets

module clock_reset (
  input  logic clk,
  input  logic ctrl_clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_en,
  input  logic wake_request,
  input  logic wake_memory,
  input  logic wake_completion,
  input  logic wake_get,
  output logic core_rst,
  output logic ctrl_rst,
  output logic clk_request,
  output logic clk_memory,
  output logic clk_completion,
  output logic clk_get
);

  logic enable_request_q;
  logic enable_memory_q;
  logic enable_completion_q;
  logic enable_get_q;

  // Synchronize each reset into its own domain
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (core_rst)
  );

  reset_sync u_ctrl_reset (
    .clk        (ctrl_clk),
    .reset_in_n (ctrl_rst_n),
    .reset      (ctrl_rst)
  );

  // Register gate enables a cycle ahead; hold open in reset
  always_ff @(posedge clk) begin
    enable_request_q <= wake_request || core_rst;
    enable_memory_q <= wake_memory || core_rst;
    enable_completion_q <= wake_completion || core_rst;
    enable_get_q <= wake_get || core_rst;
  end

  // Root clock gates
  // Each gate also opens on core_rst itself, because a gate that is closed when the reset starts would give
  // its registers their first reset edge one cycle after the ungated ones.
  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (enable_request_q || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  clock_gate u_gate_memory (
    .clk         (clk),
    .enable      (enable_memory_q || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_memory)
  );

  clock_gate u_gate_completion (
    .clk         (clk),
    .enable      (enable_completion_q || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_completion)
  );

  clock_gate u_gate_get (
    .clk         (clk),
    .enable      (enable_get_q || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_get)
  );

endmodule
