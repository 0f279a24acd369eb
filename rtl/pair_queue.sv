// Two-entry queue

module pair_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             room
);

  logic [1:0]            count_q;
  logic [1:0]            count_next;
  logic                  write_q;
  logic                  read_q;
  logic [1:0][WIDTH-1:0] stored;

  // Count and pointers
  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end
    if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= !read_q;
      end
    end
  end

  assign room = (count_next != 2'd2);
  assign out_valid = (count_q != 2'd0);
  assign out_data = read_q ? stored[1] : stored[0];

  // Entries clocked only when written
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign stored[entry] = data_q;
  end

endmodule
