#!/bin/sh
# Scan shift simulation of the chip netlist
# usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [CHAIN_REPORT]
set -eu
if [ "$#" -lt 1 ]; then
  echo "usage: $0 NETLIST.v|DATABASE.odb [CHAIN_REPORT]" >&2
  exit 1
fi
input=$1
report=${2:-build/flow/scan_chains.rpt}
name=$(basename "$input" | sed 's/\.[^.]*$//')
out=build/checks/scan_$name
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/sim.log"

for file in "$input" "$report" tests/scan_shift_tb.sv; do
  test -f "$file" || { echo "scan_shift: FAIL, missing $file" >&2; exit 1; }
done

# Write the netlist from a database, without the pad ring's physical-only cells
case $input in
  *.odb)
    netlist=$out/$name.v
    echo "scan_shift: writing $netlist from $input"
    cat > "$out/write_netlist.tcl" <<TCL
read_db $input
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $netlist
TCL
    if ! openroad -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
      tail -5 "$out/write_netlist.log" >&2
      echo "scan_shift: FAIL, no netlist from $input" >&2
      exit 1
    fi
    ;;
  *) netlist=$input ;;
esac

# Make the kit models once
if [ ! -f build/models/models.f ]; then
  scripts/kit_models.sh
fi

# Trace every chain in the netlist and compare it with the stitching report
echo "scan_shift: tracing chains in $netlist"
if ! python3 - "$netlist" "$report" "$out" <<'PYTHON'
import re
import sys

netlist, report, out = sys.argv[1:]
chains = 4
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "p2c"}

# Read every instance and its pin connections
def clean(name):
    return name.strip().lstrip("\\").strip()

text = open(netlist).read()
text = re.sub(r"//[^\n]*", "", text)
instances = {}
loads = {}
drivers = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
for body in text.split(";"):
    match = statement.match(body)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    cell, inst = match.group(1), clean(match.group(2))
    pins = {pin: clean(net) for pin, net in connection.findall(match.group(3)) if net.strip()}
    instances[inst] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs or (cell.startswith("sg13g2_IOPadIn") and pin == "p2c"):
            drivers[net] = (inst, pin)
        else:
            loads.setdefault(net, []).append((inst, pin))
assigns = dict((clean(a), clean(b)) for a, b in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", text))
for target, source in assigns.items():
    loads.setdefault(source, []).append((target, "assign"))
    drivers.setdefault(target, (source, "assign"))

def pad_net(port, pin):
    for inst, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port and pin in pins:
            return pins[pin]
    sys.exit(f"scan_shift: FAIL, no pad on {port}")

rx_clk = pad_net("rx_clk", "p2c")

# Every net that carries test_mode from its pad, through buffers
# The placement repair stage puts a strong buffer behind the test_mode pad, so the clock mux's
# select is that buffer's net, not the pad's.
def buffered(net):
    nets = {net}
    stack = [net]
    while stack:
        for inst, pin in loads.get(stack.pop(), []):
            if pin == "assign":
                following = inst
            else:
                cell, pins = instances[inst]
                if pin != "A" or not (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
                    continue
                following = pins.get("X")
            if following and following not in nets:
                nets.add(following)
                stack.append(following)
    return nets

test_mode = buffered(pad_net("test_mode", "p2c"))

# Follow a clock pin back to rx_clk, counting inversions, with test mode set
def clock_inverted(net, depth=0):
    if net == rx_clk:
        return 0
    if depth > 64 or net not in drivers:
        raise ValueError(f"clock net {net} does not lead back to rx_clk")
    inst, pin = drivers[net]
    cell, pins = instances[inst]
    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return clock_inverted(pins["A"], depth + 1)
    if cell.startswith("sg13g2_inv_"):
        return 1 - clock_inverted(pins["A"], depth + 1)
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return clock_inverted(pins["CLK"], depth + 1)
    if cell.startswith("sg13g2_mux2_") and pins.get("S") in test_mode:
        return clock_inverted(pins["A1"], depth + 1)
    raise ValueError(f"clock net {net} passes {cell} {inst}")

# Walk from a scan input pad to the output mux, through buffers
def next_stages(net):
    found = []
    for inst, pin in loads.get(net, []):
        if pin == "assign":
            found += next_stages(inst)
            continue
        cell, pins = instances[inst]
        if pin == "SCD":
            found.append(("flop", inst))
        elif pin == "A1" and inst.startswith("u_scan_out_mux_"):
            found.append(("mux", inst))
        elif (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")) and pin == "A":
            found += next_stages(pins["X"])
    return found

# Walk back from the output mux to the flops ahead of it, for a chain that the forward walk lost
def trace_back(net, start):
    flops = []
    while net != start and net in drivers and len(flops) < 100000:
        inst, pin = drivers[net]
        if pin == "assign":
            net = inst
            continue
        cell, pins = instances[inst]
        if pin == "Q" and "SCD" in pins and inst not in flops:
            flops.insert(0, inst)
            net = pins["SCD"]
        elif pin == "X" and (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
            net = pins["A"]
        else:
            break
    return flops

traced = []
problems = 0
for chain in range(chains):
    net = pad_net(f"rx_a[{chain}]", "p2c")
    flops = []
    edges = []
    end = None
    while True:
        stages = next_stages(net)
        if len(stages) != 1:
            print(f"scan_shift: chain {chain} breaks or forks after {len(flops)} flops ({len(stages)} next stages)")
            break
        kind, inst = stages[0]
        if kind == "mux":
            end = instances[inst][1].get("X")
            break
        if inst in flops:
            print(f"scan_shift: chain {chain} loops at {inst}")
            break
        cell, pins = instances[inst]
        try:
            edges.append("fall" if clock_inverted(pins["CLK"]) else "rise")
        except ValueError as error:
            print(f"scan_shift: chain {chain}: {inst}: {error}")
            edges.append("unknown")
            problems += 1
        flops.append(inst)
        net = pins["Q"]
    # The mux reaches its pad directly or through buffers and the transmit delay stages
    if end is not None and pad_net(f"tx_data[{chain}]", "c2p") not in buffered(end):
        print(f"scan_shift: chain {chain} ends on {end}, not the tx_data[{chain}] pad")
        end = None
    tail = []
    if end is None:
        mux = instances.get(f"u_scan_out_mux_{chain}")
        if mux:
            tail = [inst for inst in trace_back(mux[1].get("A1"), pad_net(f"rx_a[{chain}]", "p2c")) if inst not in flops]
        print(f"scan_shift: chain {chain}: {len(tail)} flops found walking back from its output")
    tail_edges = []
    for inst in tail:
        try:
            tail_edges.append("fall" if clock_inverted(instances[inst][1]["CLK"]) else "rise")
        except ValueError:
            tail_edges.append("unknown")
    traced.append((flops, edges, end is not None, tail_edges))

# Delay in shift cycles, in half-cycle steps from the first rising edge at 0. Input k is driven
# at k + 0.25 cycles and output m is sampled just before rising edge m + 1. A falling-edge flop
# captures half a cycle after the rising-edge flop ahead of it.
def delay(edges):
    time = 0.5
    for edge in edges:
        step = int(time) + 1
        if step % 2 != (0 if edge == "rise" else 1):
            step += 1
        time = step
    observed = int(time) + 1
    if observed % 2:
        observed += 1
    return observed // 2 - 1

# Read the stitching report
reported = {}
for line in open(report):
    fields = line.split()
    if fields and fields[0].isdigit():
        reported[int(fields[0])] = (int(fields[3]), clean(fields[4]).replace("\\", ""), clean(fields[6]).replace("\\", ""))

with open(f"{out}/chains.txt", "w") as table:
    for chain, (flops, edges, complete, tail_edges) in enumerate(traced):
        falling = edges.count("fall") + tail_edges.count("fall")
        length = len(flops)
        if chain not in reported:
            print(f"scan_shift: chain {chain} is not in {report}")
            problems += 1
            expected_length, first, last = length, "", ""
        else:
            expected_length, first, last = reported[chain]
        names = (flops[0].replace("\\", ""), flops[-1].replace("\\", "")) if flops else ("", "")
        agree = complete and length == expected_length and names == (first, last)
        if not agree:
            problems += 1
            print(f"scan_shift: chain {chain} traces to {length} flops{'' if complete else ' (incomplete)'}, "
                  f"the report gives {expected_length} from {first} to {last}")
        # The report's length sets the expected delay when the trace disagrees, so that the simulation still judges the chain.
        # Flops that neither walk reached are taken as rising-edge flops.
        if not complete:
            middle = max(expected_length - len(edges) - len(tail_edges), 0)
            edges = edges + ["rise"] * middle + tail_edges
        elif length != expected_length:
            edges = ["rise"] * (expected_length - falling) + ["fall"] * falling
        shift = delay(edges)
        print(f"scan_shift: chain {chain}: {length} flops traced ({falling} on the falling edge), "
              f"{expected_length} reported, delay {shift} cycles")
        table.write(f"{chain} {length} {expected_length} {falling} {shift} {'agree' if agree else 'differ'}\n")
sys.exit(1 if problems else 0)
PYTHON
then
  trace_status=fail
  echo "scan_shift: chains in $netlist differ from $report"
else
  trace_status=pass
fi
test -s "$out/chains.txt" || { echo "scan_shift: FAIL, chain trace gave no table" >&2; exit 1; }
delays=$(awk '{printf "+delay%d=%d ", $1, $5}' "$out/chains.txt")

# Make stubs for any physical-only cell left in a given netlist
python3 - "$netlist" "$out/physical_stubs.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
with open(sys.argv[2], "w") as stubs:
    stubs.write("// Empty models of physical-only cells, written by scripts/scan_shift.sh\n")
    for cell in sorted(set(re.findall(r"^\s*(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\w+)\s", text, re.M))):
        bodies = re.findall(rf"^\s*{cell}\s+\S+\s*\(([^;]*)\);", text, re.M)
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", " ".join(bodies))))
        stubs.write(f"module {cell} ({', '.join(pins)});\n")
        for pin in pins:
            stubs.write(f"  inout {pin};\n")
        stubs.write("endmodule\n")
PYTHON

# Compile with Verilator
echo "scan_shift: compiling $netlist with Verilator"
models=$(cat build/models/models.f)
if ! verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
      $models "$out/physical_stubs.v" "$netlist" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1; then
  grep -m 20 '%Error' "$out/compile.log" >&2 || tail -20 "$out/compile.log" >&2
  echo "scan_shift: FAIL, compile error (see $out/compile.log)" >&2
  exit 1
fi

# Simulate
echo "scan_shift: shifting with $delays"
timeout 3600 "$out/obj/scan_shift" $delays > "$out/sim.log" 2>&1 || true
grep -E '^(scan_shift|SCAN)' "$out/sim.log" || true
if grep -q '^SCAN PASS' "$out/sim.log" && ! grep -q 'SCAN FAIL' "$out/sim.log" && [ "$trace_status" = pass ]; then
  echo "scan_shift: PASS"
  exit 0
fi
grep -q '^SCAN' "$out/sim.log" || tail -20 "$out/sim.log" >&2
echo "scan_shift: FAIL" >&2
exit 1
