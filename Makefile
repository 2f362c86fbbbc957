# Hough track-seed tagger

DESIGN ?= design.json
SDC ?= constraints/func.sdc
FLOW_BUILD ?= build/flow
export DESIGN SDC FLOW_BUILD

SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
STAGE = flow/stage.sh
B = $(FLOW_BUILD)
K_VALUES = 6 8 10
SIGNOFF_CORES ?= 8
# A Python with the klayout module
PYTHON_EXE ?= python3

.PHONY: all synth synth-k floorplan macros scan pdn place stitch resize cts route eco diodes straps finish views signoff \
  check-floorplan clean-flow

all: place

# Physical flow, one checkpoint a stage
synth:
	$(STAGE) synth yosys flow/synth.tcl $(DESIGN) $(RTL_FILES)
	cat $(B)/synth.cells.rpt

floorplan: synth
	$(STAGE) floorplan openroad flow/floorplan.tcl $(B)/synth.v $(SDC_FILES)

macros: floorplan
	$(STAGE) macros openroad flow/macros.tcl $(B)/floorplan.odb

scan: macros
	$(STAGE) scan openroad flow/scan.tcl $(B)/macros.odb

pdn: scan
	$(STAGE) pdn openroad flow/pdn.tcl $(B)/scan.odb

# CI runs the flow through placement and scan stitching
place: pdn
	$(STAGE) place openroad flow/place.tcl $(B)/pdn.odb $(SDC_FILES)
	$(STAGE) stitch openroad flow/stitch.tcl $(B)/place.odb $(SDC_FILES)

stitch: place

# Timing closure, one checkpoint a stage
resize: place
	$(STAGE) resize openroad flow/resize.tcl $(B)/stitch.odb $(SDC_FILES)

cts: resize
	$(STAGE) tree openroad flow/tree.tcl $(B)/resize.odb $(SDC_FILES)
	$(STAGE) cts openroad flow/cts.tcl $(B)/tree.odb $(SDC_FILES)

route: cts
	$(STAGE) grt openroad flow/grt.tcl $(B)/cts.odb $(SDC_FILES)
	THREADS=8 $(STAGE) route openroad flow/route.tcl $(B)/grt.odb $(SDC_FILES)

eco: route
	STAGE_OUTPUT=$(B)/final_eco.odb $(STAGE) eco openroad flow/eco.tcl $(B)/route.odb flow/extract.tcl flow/access.tcl $(SDC_FILES)

# Antenna diodes on the nets into SRAM inputs, by the router's ratio plus the pins' own (flow/diodes.tcl)
diodes: eco
	THREADS=4 STAGE_OUTPUT=$(B)/diodes.odb $(STAGE) diodes openroad flow/diodes.tcl $(B)/final_eco.odb

# Top mesh straps widened to the ring's width after routing, for static drop (flow/straps.tcl)
straps: diodes
	THREADS=4 STAGE_OUTPUT=$(B)/final.odb $(STAGE) straps openroad flow/straps.tcl $(B)/diodes.odb

finish: straps
	STAGE_OUTPUT=$(B)/final.gds $(STAGE) finish sh flow/finish.sh $(B)/final.odb flow/finish.tcl flow/fill.py flow/stream.py

views: finish
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner STAGE_OUTPUT=$(B)/views/htt_chip_$$corner.lib $(STAGE) views_$$corner openroad flow/views.tcl $(B)/final.odb flow/extract.tcl $(SDC_FILES) || exit 1; \
	done

# Rebuild every stage from a clean build and run every sign-off check
# The project's own checks run when their target exists, and either failure fails the target
# The own checks run after the sign-off command, since the IR maps read its drop files.
signoff: clean-flow
	$(MAKE) views
	status=0; \
	signoff run signoff/htt.toml -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	SIGNOFF_RUN=build/signoff/full $(MAKE) signoff-checks || status=1; \
	exit $$status

# The second run reads settings with a wrong routing layer and must fail
check-floorplan: place
	openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl
	! CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl openroad -no_splash -exit -threads 4 \
	  scripts/check_floorplan.tcl > $(B)/check_floorplan_wrong_layer.log 2>&1
	grep FAIL $(B)/check_floorplan_wrong_layer.log

# Trial synthesis for the choice of the curvature bin count
synth-k:
	for k in $(K_VALUES); do \
	  SYNTH_K=$$k SYNTH_NAME=synth_k$$k $(STAGE) synth_k$$k yosys flow/synth.tcl $(DESIGN) $(RTL_FILES) || exit 1; \
	done
	for k in $(K_VALUES); do echo "K = $$k"; grep -E '^(flops|total|with macros)' $(B)/synth_k$$k.cells.rpt; done | tee $(B)/synth_k.rpt

clean-flow:
	rm -rf $(B)

# Checks that CI runs on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# The project's own sign-off checks on the final database, netlist and GDS
.PHONY: signoff-checks scan-shift clock-report check-trunk check-tm2 check-antenna check-antenna-case xcheck-netlist
signoff-checks:
	SPEF=$(B)/views/htt_chip_%c.spef scripts/signoff_checks.sh $(B)/final.odb "" $(B)/final.gds

scan-shift: place
	scripts/scan_shift.sh $(B)/stitch.odb

clock-report:
	CLOCK_DB=$(B)/final.odb openroad -no_splash -exit -threads 4 scripts/clock_report.tcl

# The second run asks for the trunk on Metal3 and must fail
check-trunk:
	TRUNK_DB=$(B)/final.odb openroad -no_splash -exit -threads 1 scripts/check_trunk.tcl
	! TRUNK_DB=$(B)/final.odb TRUNK_LAYER=Metal3 openroad -no_splash -exit -threads 1 scripts/check_trunk.tcl \
	  > $(B)/check_trunk_wrong_layer.log 2>&1
	grep FAIL $(B)/check_trunk_wrong_layer.log

check-tm2:
	$(PYTHON_EXE) tests/cases/check_tm2_case.py build/checks/tm2_case
	$(PYTHON_EXE) scripts/check_tm2.py build/checks/tm2_case/check_tm2_allowed.gds
	! $(PYTHON_EXE) scripts/check_tm2.py build/checks/tm2_case/check_tm2_violation.gds

# Both antenna decks on the final GDS
check-antenna:
	scripts/check_antenna.sh $(B)/final.gds htt_chip build/checks/antenna

# The decks pass the allowed case, and the check fails on a gate with no diode (both decks)
# and on one whose diode joins it only through Metal2 (the stricter deck alone)
check-antenna-case:
	$(PYTHON_EXE) tests/cases/check_antenna_case.py build/checks/antenna_case
	scripts/check_antenna.sh build/checks/antenna_case/check_antenna_allowed.gds antenna_case build/checks/antenna_case/allowed
	! scripts/check_antenna.sh build/checks/antenna_case/check_antenna_plain.gds antenna_case build/checks/antenna_case/plain \
	  > build/checks/antenna_case/plain.log
	grep -q 'FAIL, kit deck [1-9][0-9]* markers.*, strict deck [1-9]' build/checks/antenna_case/plain.log
	! scripts/check_antenna.sh build/checks/antenna_case/check_antenna_late.gds antenna_case build/checks/antenna_case/late \
	  > build/checks/antenna_case/late.log
	grep -q 'FAIL, kit deck 0 markers, strict deck [1-9]' build/checks/antenna_case/late.log

xcheck-netlist: synth
	scripts/reset_xcheck.sh --netlist $(B)/synth.v
