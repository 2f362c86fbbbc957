# Hough track-seed tagger, chip level

include = ["signoff/htt.limits.toml", "signoff/htt.timing.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Own models, with a stuck cell that +sram_fault switches on for the BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"]

# Also scrambles a read that meets a write to the same address on the other port
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[power]
mode = "func"
workload = "test=workload,case=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[decks]
# The kit's extra rule decks run flat on one core: on this 10.8 mm2 die the
# well and latch-up parts had not finished after four hours and 45 minutes on
# the first full pass. A release of over 10,000 cells leaves them out too; the
# command prints the setting on every run.
extra_rules = false

# Test-mode runs of the same bench: in test mode every macro port is disabled
# (specification, Scan). The SRAM models fail on any enable pin that is high in
# the window that the plusargs give, and the bench holds test_mode high around
# it: once during echo traffic, once across the BIST's port A and port B passes.
[[extra_bench]]
top = "htt_tb"
files = ["tb/htt_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=quiet +sram_quiet_from_ns=80000 +sram_quiet_ns=20000",
            "+test=quiet_bist +sram_quiet_from_ns=200000 +sram_quiet_ns=150000"]
