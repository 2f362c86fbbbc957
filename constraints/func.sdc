# Functional mode

set rx_clk_period 10.0
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc
source $constraints_dir/rx.sdc
source $constraints_dir/tx.sdc
source $constraints_dir/spi.sdc
source $constraints_dir/control.sdc

# Hold test mode off
# Scan, the reset bypass and the SPI clock mux are all out of the way while frames run.
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable off
# The scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Hold the macros' own BIST enable registers at 0
# BIST starts only under soft reset, so the macros stay on their functional ports while frames run.
# These are the flops that drive BIST_EN of each macro: one in each bank, one for the three buffers
# (synthesis merges the buffers' three). The controller's BIST bus stays free, so its paths into
# these registers and into the banks' BIST clock-gate enables are timed at 10 ns.
set_case_analysis 0 [get_pins {u_core.g_bank*.u_bank.bist_en_q_reg/Q u_core.u_buffer.g_ram*.bist_en_q_reg/Q}]
