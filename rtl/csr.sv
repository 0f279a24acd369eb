// STUB

module csr
  import rma_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst,
  input  logic                   core_rst,
  input  logic                   engine_ready,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [7:0]             s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq,
  output logic                   command_toggle,
  output logic [2:0]             command_op,
  output logic [HANDLE_BITS-1:0] command_index,
  output logic [127:0]           command_data,
  input  logic                   answer_toggle,
  input  logic                   answer_ok,
  input  logic [127:0]           answer_data,
  input  logic                   log_not_empty
);

  assign s_axil_awready = '0;
  assign s_axil_wready = '0;
  assign s_axil_bvalid = '0;
  assign s_axil_bresp = '0;
  assign s_axil_arready = '0;
  assign s_axil_rvalid = '0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign irq = '0;
  assign command_toggle = '0;
  assign command_op = '0;
  assign command_index = '0;
  assign command_data = '0;

endmodule
