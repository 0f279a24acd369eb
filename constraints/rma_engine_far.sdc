# Torbernite-RMA far-memory derivative constraints

# Core clock
set functional_period 1000
create_clock -name core_clk -period $functional_period [get_ports clk]

# Control clock
# ctrl_clk is divided 2:1 outside the block from the source of clk, with rising edges aligned at the pins. It is
# declared as a generated clock of clk so that paths between the domains are timed as single-cycle synchronous paths.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]

source constraints/common.sdc
source constraints/budgets.sdc
