# SPI port in the functional modes

# Drive the SPI pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {spi_clk spi_mosi}]
set_load 10.0 [get_ports spi_miso]

# MOSI from the master's falling edge, sampled on the rising edge
set_input_delay -clock spi_clk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports spi_mosi]

# MISO from the falling edge, sampled by the master on the next rising edge
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min -10.0 [get_ports spi_miso]

# Block rx_clk at the SPI clock mux
# The mux select is held by case analysis, but the timer keeps the unselected arc, so rx_clk would also clock the SPI domain.
set_disable_timing -from A1 -to X [get_cells u_core.u_regs.u_spi_clock_mux.u_cell]

# Bound the crossings from spi_clk to rx_clk
# The request toggle goes through a two-flop synchronizer, and one rx_clk period bounds its path to the first stage.
set_max_delay -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks rx_clk] 10.0
# The request's direction, address and data are launched by the same spi_clk edge as the toggle and held until the
# acknowledge returns. Every rx_clk load of them (the read data, the table and control registers, the table rows' clock
# gates) is enabled by the toggle after both synchronizer stages, so at the second rx_clk edge after the one at which
# the first stage takes the toggle, or later. Counted from the toggle's own arrival at the first stage, the clock
# latencies cancel and they have two rx_clk periods (20 ns). The bound of 15 ns leaves 5 ns for the skew between the
# launching registers and the clock uncertainty.
set_max_delay -ignore_clock_latency -from [get_cells {u_core.u_regs.request_write_reg u_core.u_regs.request_addr* u_core.u_regs.request_data* u_core.reg_list_reg u_core.reg_entry*}] -to [get_clocks rx_clk] 15.0
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks rx_clk]

# Bound the crossings from rx_clk to spi_clk
# The acknowledge and the core-alive flag go through synchronizers, and the held read data settle long before the edge that loads them.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks spi_clk] 10.0
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks spi_clk]
