// Reset check bench

`timescale 1ns/1ps

module reset_x_tb;
  import rma_pkg::*;

  localparam int PHASE_CYCLES = 600;
  localparam int RESET_CYCLES = 24;
  localparam int ACT_CYCLES = 10;

  // Write tag and get context widths
`ifdef RMA_FAR
  localparam int TAG_BITS = 9;
  localparam int CONTEXT_BITS = 7;
`else
  localparam int TAG_BITS = 8;
  localparam int CONTEXT_BITS = 6;
`endif

  // Clocks, resets and scan
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Request and reply streams
  logic req_tvalid = 1'b0;
  logic req_tready;
  logic [DATA_BITS-1:0] req_tdata = '0;
  logic [STROBE_BITS-1:0] req_tkeep = '0;
  logic req_tlast = 1'b0;
  logic [REQ_USER_BITS-1:0] req_tuser = '0;
  logic rsp_tvalid;
  logic rsp_tready = 1'b0;
  logic [DATA_BITS-1:0] rsp_tdata;
  logic [STROBE_BITS-1:0] rsp_tkeep;
  logic [RSP_USER_BITS-1:0] rsp_tuser;

  // Host memory
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [TAG_BITS-1:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [DATA_BITS-1:0] m_axi_wdata;
  logic [STROBE_BITS-1:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [TAG_BITS-1:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [CONTEXT_BITS-1:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [CONTEXT_BITS-1:0] m_axi_rid = '0;
  logic [DATA_BITS-1:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;

  // Configuration
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

`ifdef RMA_FAR
  rma_engine_far dut (.*);
`else
  rma_engine dut (.*);
`endif

  // Clocks with rising edges aligned
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Random request beats
  always @(posedge clk) begin
    if (!req_tvalid || req_tready) begin
      req_tvalid <= $urandom_range(3) == 0;
      req_tdata <= {16{$urandom()}};
      req_tkeep <= {2{$urandom()}};
      req_tlast <= $urandom_range(1);
      req_tuser <= {4{$urandom()}};
    end
    rsp_tready <= $urandom_range(1);
  end

  // Host fabric
  // No window is ever valid, so the host takes requests but never answers.
  always @(posedge clk) begin
    m_axi_awready <= rst_n && $urandom_range(1);
    m_axi_wready <= rst_n && $urandom_range(1);
    m_axi_arready <= rst_n && $urandom_range(1);
    m_axi_bid <= $urandom();
    m_axi_rid <= $urandom();
    m_axi_rdata <= {16{$urandom()}};
  end

  // AXI4-Lite master, reset with ctrl_rst_n
  logic write_open = 1'b0;
  logic read_open = 1'b0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      write_open <= 1'b0;
      read_open <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wvalid && s_axil_wready)
        s_axil_wvalid <= 1'b0;
      if (s_axil_arvalid && s_axil_arready)
        s_axil_arvalid <= 1'b0;
      if (s_axil_bvalid && s_axil_bready)
        write_open <= 1'b0;
      if (s_axil_rvalid && s_axil_rready)
        read_open <= 1'b0;
      if (!write_open && $urandom_range(3) == 0) begin
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        s_axil_awaddr <= 8'($urandom_range(20) * 4 + ($urandom_range(15) == 0));
        s_axil_wdata <= $urandom();
        s_axil_wstrb <= $urandom_range(7) == 0 ? 4'($urandom()) : 4'hF;
        write_open <= 1'b1;
      end
      if (!read_open && $urandom_range(3) == 0) begin
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= 8'($urandom_range(20) * 4 + ($urandom_range(15) == 0));
        read_open <= 1'b1;
      end
      s_axil_bready <= $urandom_range(1);
      s_axil_rready <= $urandom_range(1);
    end
  end

  // Count traffic at the ports
  int lite_answers = 0;
  int beats_taken = 0;
  int replies = 0;

  always @(posedge clk) begin
    beats_taken += int'(req_tvalid && req_tready === 1'b1);
    replies += int'(rsp_tvalid === 1'b1 && rsp_tready);
  end

  always @(posedge ctrl_clk) begin
    lite_answers += int'(s_axil_bvalid === 1'b1 && s_axil_bready);
    lite_answers += int'(s_axil_rvalid === 1'b1 && s_axil_rready);
  end

  // Sample the control outputs
  string phase = "power-on";
  bit checking = 1'b0;
  longint cycle = 0;
  int samples = 0;
  int unknowns = 0;
  int phase_samples = 0;
  int phase_unknowns = 0;
  int unknown_by_name[string];

  task automatic check(string name, logic [63:0] value, logic valid = 1'b1);
    if (valid !== 1'b1)
      return;
    samples++;
    phase_samples++;
    if ($isunknown(value)) begin
      unknowns++;
      phase_unknowns++;
      unknown_by_name[name]++;
      if (unknowns <= 8)
        $display("reset_x: %s is %0h at cycle %0d, %s", name, value, cycle, phase);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check("req_tready", req_tready);
      check("rsp_tvalid", rsp_tvalid);
      check("rsp_tkeep", rsp_tkeep, rsp_tvalid);
      check("rsp_tuser", 64'(rsp_tuser), rsp_tvalid);
      check("m_axi_awvalid", m_axi_awvalid);
      check("m_axi_awid", 64'(m_axi_awid), m_axi_awvalid);
      check("m_axi_awaddr", m_axi_awaddr, m_axi_awvalid);
      check("m_axi_awlen", 64'(m_axi_awlen), m_axi_awvalid);
      check("m_axi_wvalid", m_axi_wvalid);
      check("m_axi_wstrb", m_axi_wstrb, m_axi_wvalid);
      check("m_axi_wlast", m_axi_wlast, m_axi_wvalid);
      check("m_axi_bready", m_axi_bready);
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_arid", 64'(m_axi_arid), m_axi_arvalid);
      check("m_axi_araddr", m_axi_araddr, m_axi_arvalid);
      check("m_axi_arlen", 64'(m_axi_arlen), m_axi_arvalid);
      check("m_axi_rready", m_axi_rready);
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_bresp", 64'(s_axil_bresp), s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("s_axil_rresp", 64'(s_axil_rresp), s_axil_rvalid);
      check("irq", irq);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One reset phase
  task automatic reset_phase(string name, bit core, bit control);
    int answers_before;
    int beats_before;
    int replies_before;
    phase = name;
    phase_samples = 0;
    phase_unknowns = 0;
    answers_before = lite_answers;
    beats_before = beats_taken;
    replies_before = replies;
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (control)
      ctrl_rst_n = 1'b0;
    wait_cycles(ACT_CYCLES);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - ACT_CYCLES);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(PHASE_CYCLES);
    $display("reset_x: %s: %0d samples, %0d unknown; %0d AXI4-Lite answers, %0d request beats taken, %0d replies",
             name, phase_samples, phase_unknowns, lite_answers - answers_before, beats_taken - beats_before,
             replies - replies_before);
  endtask

  initial begin
    $display("reset_x: resets act within %0d cycles, each phase runs %0d cycles after its reset", ACT_CYCLES,
             PHASE_CYCLES);
    reset_phase("both, power-on", 1'b1, 1'b1);
    reset_phase("core alone", 1'b1, 1'b0);
    reset_phase("control alone", 1'b0, 1'b1);
    reset_phase("both", 1'b1, 1'b1);
    if (beats_taken == 0 || lite_answers == 0)
      $display("reset_x: no traffic passed the ports, so the outputs were never exercised");
    if (unknowns == 0 && beats_taken > 0 && lite_answers > 0) begin
      $display("reset_x: %0d samples over %0d cycles, none unknown", samples, cycle);
      $display("RESET X PASS");
    end else begin
      foreach (unknown_by_name[name])
        $display("reset_x: %s unknown in %0d samples", name, unknown_by_name[name]);
      $display("reset_x: %0d of %0d samples unknown", unknowns, samples);
      $display("RESET X FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
