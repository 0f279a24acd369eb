rtl/rma_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_sp_256x128.sv
rtl/sram_1r1w_128x64.sv
rtl/sram_1r1w_64x64.sv
rtl/clock_reset.sv
rtl/pair_queue.sv
rtl/rx_parser.sv
rtl/window_check.sv
rtl/payload_align.sv
rtl/request_path.sv
rtl/skid_buffer.sv
rtl/mem_master.sv
rtl/completion.sv
rtl/get_return.sv
rtl/csr_core.sv
rtl/revision_id.sv
rtl/csr.sv
rtl/rma_engine.sv
