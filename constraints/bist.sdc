# Memory BIST mode

set rx_clk_period 10.0
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc
source $constraints_dir/rx.sdc
source $constraints_dir/tx.sdc
source $constraints_dir/spi.sdc
source $constraints_dir/control.sdc

# Hold test mode off
# BIST runs at speed in the functional clocking, with the reset synchronizer in place.
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable off
# The scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Hold the macros' own BIST enable registers at 1
# The macros run from their BIST ports, and the controller's bus, the registers in front of the
# macros and the fail compares are timed at 10 ns. These are the flops that drive BIST_EN of each
# macro: one in each bank, one for the three buffers (synthesis merges the buffers' three). The
# controller's BIST bus stays free, so its paths into these registers are timed here as in func.
set_case_analysis 1 [get_pins {u_core.g_bank*.u_bank.bist_en_q_reg/Q u_core.u_buffer.g_ram*.bist_en_q_reg/Q}]
