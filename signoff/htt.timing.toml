# Timing modes, board loads and crossings of htt

[timing]
max_delay_ns = 15.0

# Sign-off modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "u_pad_tx_data_*/pad", "u_pad_spi_miso/pad"]
reason = "The 10 pF board load is above the output pads' Liberty maximum capacitance (2.6 pF for sg13g2_IOPadOut30mA, 2.1 pF for sg13g2_IOPadOut16mA at slow) but inside their delay tables, which reach 30 pF and 15 pF (the design review, DR13)."

# SPI domain into rx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.request_toggle"]
reason = "The SPI request toggle enters rx_clk through the two-flop synchronizer u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.request_write", "u_core.u_regs.request_addr", "u_core.u_regs.request_data", "u_core.reg_list", "u_core.reg_entry"]
reason = "The request's direction, address and data are held from the toggle until the acknowledge returns. Every rx_clk load of them is enabled by the toggle after its synchronizer. Synthesis names the low six address flops after the track-list read port (reg_list, reg_entry)."

# rx_clk into the SPI domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack_q", "u_core.u_regs.alive_q"]
reason = "The acknowledge toggle and the core-alive flag enter the SPI domain through the two-flop synchronizers u_ack_sync and u_alive_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data_q"]
reason = "The read data are held from the acknowledge until the next request, and are loaded into the SPI shift register at edge 24 only when the synchronized acknowledge matches the request toggle."

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_regs.u_spi.*", "u_core.u_regs.request_toggle", "u_core.u_regs.request_write", "u_core.u_regs.request_addr", "u_core.u_regs.request_data", "u_core.reg_list", "u_core.reg_entry", "core_spi_miso"]
modes = ["func", "bist"]
reason = "The SPI domain has no reset synchronizer because spi_clk runs only during a transfer (the design review, DR5). spi_cs_n is released half an SPI period before the first spi_clk edge, and rst_n must rise while spi_cs_n is high."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The chip reset asserts asynchronously and is released into rx_clk through the two-flop synchronizer u_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode rst_n bypasses the reset synchronizer and the SPI transfer reset and reaches every flop directly, driven by the tester while rx_clk is stopped."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_scan_out_mux_*/S" = 0 }
stage = "layout"
reason = "Scan replacement and stitching are done on the placed database. With scan_en and test_mode at 0 the scan flops take their functional data, and the scan-out muxes u_scan_out_mux_0 to u_scan_out_mux_3 in front of the tx_data[3:0] pads pass the functional outputs."

# SPI port in the functional modes, against spi_clk at its pin
[[timing.port]]
name = "spi_clk"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [-10.0, 20.0]
load_ff = 10000

# Tester pins in scan shift, against rx_clk at its pin
[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10000

# Asynchronous and static inputs
[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
