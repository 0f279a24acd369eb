// Output register with skid

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             take;
  logic             out_load;
  logic             skid_clk;
  logic             out_clk;

  // Accept only while the skid is empty, so in_ready is a register
  assign in_ready = !skid_valid_q;
  assign take = in_valid && !skid_valid_q;

  // The port ready drives only this enable
  assign out_load = !out_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Clock the skid only for a word that the held output leaves to it
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take && !out_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  // Refill the output from the skid first
  // The output is clocked only for a new word, so it keeps the last word while out_valid is low.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && (skid_valid_q || take)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
