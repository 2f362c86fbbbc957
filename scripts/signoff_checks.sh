#!/bin/sh
# Project sign-off checks on the final layout
# usage: scripts/signoff_checks.sh [DATABASE [NETLIST [GDS]]]
set -u
database=${1:-build/flow/final.odb}
netlist=${2:-}
gds=${3:-build/flow/final.gds}
placed=${PLACED_DB:-build/flow/stitch.odb}
signoff_run=${SIGNOFF_RUN:-build/signoff/htt}
# SPEF may hold %c, which stands for the corner (slow, typical, fast)
spef=${SPEF:-build/flow/views/htt_chip_%c.spef}
out=build/checks
logs=$out/logs
mkdir -p "$logs"
summary=$out/summary.txt
: > "$summary"
failures=0

# Record one check's verdict and figure
result() {
  line=$(printf "%-12s %-4s %s" "$1" "$2" "$3")
  echo "$line" | tee -a "$summary"
  if [ "$2" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# Antenna decks on the GDS, in the background: about 20 minutes on two cores
echo "signoff_checks: antenna decks on $gds (log $logs/check_antenna.log)"
scripts/check_antenna.sh "$gds" "${TOPCELL:-htt_chip}" "$out/antenna" > "$logs/check_antenna.log" 2>&1 &
antenna_pid=$!

# Scan shift through every chain
echo "signoff_checks: scan shift on ${netlist:-$database} (log $logs/scan_shift.log)"
scan_input=${netlist:-$database}
if scripts/scan_shift.sh "$scan_input" > "$logs/scan_shift.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
scan_name=$(basename "$scan_input" | sed 's/\.[^.]*$//')
chains=$out/scan_$scan_name/chains.txt
if [ -s "$chains" ]; then
  figure="$(awk '{printf "%s%s", (NR > 1 ? ", " : ""), $2} END {printf " flops in %d chains", NR}' "$chains")"
else
  figure=$(tail -1 "$logs/scan_shift.log")
fi
result scan_shift "$verdict" "$figure"

# Insertion delay, skew and clock slew at every corner and mode
echo "signoff_checks: clock tree on $database (log $logs/clock_report.log)"
rm -f "$out/clock/summary.txt"
if [ -f "$(echo "$spef" | sed 's/%c/slow/')" ]; then
  export CLOCK_SPEF=$spef
fi
if CLOCK_DB=$database openroad -no_splash -exit -threads 4 scripts/clock_report.tcl > "$logs/clock_report.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
if [ -s "$out/clock/summary.txt" ]; then
  figure=$(awk 'NR > 1 && NF >= 8 {printf "%s%s %s %s/%s ns", (n++ ? ", " : ""), $1, $2, $4, $6} NR > 1 && NF < 8 {printf "%s%s %s no result", (n++ ? ", " : ""), $1, $2}' "$out/clock/summary.txt")
  figure="insertion/skew $figure"
else
  figure=$(tail -1 "$logs/clock_report.log")
fi
result clock_tree "$verdict" "$figure"

# The clock trunk on Metal5 under its double-width rule
echo "signoff_checks: clock trunk on $database (log $logs/check_trunk.log)"
if TRUNK_DB=$database openroad -no_splash -exit -threads 1 scripts/check_trunk.tcl > "$logs/check_trunk.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(grep '^check_trunk:' "$logs/check_trunk.log" | tail -1 | sed 's/^check_trunk: [A-Z]*, //')
result clock_trunk "$verdict" "${figure:-$(tail -1 "$logs/check_trunk.log")}"

# Wide TopMetal2 spacing
echo "signoff_checks: TopMetal2 spacing on $gds (log $logs/check_tm2.log)"
if "${PYTHON_EXE:-python3}" scripts/check_tm2.py "$gds" > "$logs/check_tm2.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(grep -o '[0-9]* TM2.bR violations' "$logs/check_tm2.log" | tail -1)
result tm2_spacing "$verdict" "${figure:-$(tail -1 "$logs/check_tm2.log")}"

# IR drop maps from the sign-off run
echo "signoff_checks: IR maps from $signoff_run (log $logs/ir_map.log)"
if python3 scripts/ir_map.py "$signoff_run" --layout "$database" --supply "${IR_SUPPLY:-1.2}" > "$logs/ir_map.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(awk '/^ir_map: result/ {printf "%s%s %s %s (%s %%)", (n++ ? ", " : ""), $3, $4, $5, $6}' "$logs/ir_map.log")
result ir_map "$verdict" "${figure:-$(tail -1 "$logs/ir_map.log")}"

# Four-state reset check on the netlist, written from the database by the scan check when none is given
xcheck_netlist=${netlist:-$out/scan_$scan_name/$scan_name.v}
echo "signoff_checks: reset X check on $xcheck_netlist (log $logs/reset_xcheck.log)"
if scripts/reset_xcheck.sh --netlist "$xcheck_netlist" > "$logs/reset_xcheck.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(grep -o '[0-9]* cycles checked, [0-9]* with an unknown output' "$logs/reset_xcheck.log" | tail -1)
result reset_xcheck "$verdict" "${figure:-$(tail -1 "$logs/reset_xcheck.log")}"

# Utilization and floorplan targets on the placed database before the tree
echo "signoff_checks: floorplan targets on $placed (log $logs/check_floorplan.log)"
# The floorplan check reads stitch.odb from the folder that FLOW_BUILD names.
if [ ! -f "$placed" ] || [ "$(basename "$placed")" != stitch.odb ]; then
  echo "no placed database $placed (the check reads FOLDER/stitch.odb)" > "$logs/check_floorplan.log"
  verdict=FAIL
elif FLOW_BUILD=$(dirname "$placed") openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl > "$logs/check_floorplan.log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(awk '/^utilization/ {getline; print $1 " % utilization"}' "$logs/check_floorplan.log")
result utilization "$verdict" "${figure:-$(tail -1 "$logs/check_floorplan.log")}"

# The antenna decks started above
if wait "$antenna_pid"; then
  verdict=PASS
else
  verdict=FAIL
fi
figure=$(grep '^check_antenna: [A-Z]*,' "$logs/check_antenna.log" | tail -1 | sed 's/^check_antenna: [A-Z]*, //')
result antenna "$verdict" "${figure:-$(tail -1 "$logs/check_antenna.log")}"

echo "signoff_checks: $failures failed, summary in $summary"
if [ "$failures" -gt 0 ]; then
  exit 1
fi
