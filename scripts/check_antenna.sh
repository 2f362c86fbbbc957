#!/bin/sh
# Antenna check of a GDS by two decks: the kit's antenna deck as installed, and a stricter
# copy of it in which a diode protects a gate at a layer only where the layers up to that
# one join them (the copy is made at run time, outside the repository, by the sed script
# below, the one that the sign-off command's guide gives for IHP SG13G2). The kit's deck
# counts a diode that only a higher metal joins; the copy does not, and it alone reads the
# gates inside an SRAM macro whose input net reaches its diode on a higher metal.
# Both must report no marker. Each runs on one core in deep mode (about 19 minutes for the
# 10.8 mm2 chip); the two run side by side.
# usage: scripts/check_antenna.sh GDS TOPCELL OUTDIR
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
mkdir -p "$out"
# KLayout resolves a relative report path elsewhere: hand it absolute paths
out=$(cd "$out" && pwd)
case "$gds" in
  /*) ;;
  *) gds=$(pwd)/$gds ;;
esac

fail() {
  echo "check_antenna: FAIL, $*"
  exit 1
}

[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$kit_deck" ] || fail "no antenna deck $kit_deck"
command -v klayout > /dev/null || fail "no klayout on the path"

# The stricter copy; each of its three edits must take, or the kit's deck has changed
strict_deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$strict_deck" || fail "could not write $strict_deck"
edits=$(diff "$kit_deck" "$strict_deck" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "the stricter deck differs from the kit's in $edits lines, not 4 (3 rule edits and script_dir)"
grep -q "put('has_diode', 0)" "$strict_deck" || fail "the diode flag edit did not take"
grep -q '{ "d" => diode, var =>' "$strict_deck" || fail "the diode input edit did not take"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$strict_deck" || fail "the ratio edit did not take"

# Run both decks side by side
run_deck() {
  name=$1
  deck=$2
  rm -f "$out/antenna_$name.lyrdb" "$out/antenna_$name.rc"
  (
    klayout -b -r "$deck" -rd threads=1 -rd input="$gds" -rd topcell="$top" \
      -rd report="$out/antenna_$name.lyrdb" > "$out/antenna_$name.log" 2>&1
    echo $? > "$out/antenna_$name.rc"
  ) &
}
echo "check_antenna: $gds ($top), logs in $out"
run_deck kit "$kit_deck"
run_deck strict "$strict_deck"
wait

# Read each report: every rule of the deck must be there, and no marker
status=0
summary=""
for name in kit strict; do
  rc=$(cat "$out/antenna_$name.rc" 2>/dev/null)
  if [ "$rc" != 0 ]; then
    echo "check_antenna: the $name deck exited with status '${rc:-none}', last lines of its log:"
    tail -5 "$out/antenna_$name.log"
    status=1
    summary="$summary, $name deck did not finish"
    continue
  fi
  if ! grep -q "Executing rule Ant.i" "$out/antenna_$name.log"; then
    echo "check_antenna: the $name deck's log does not reach its last rule, Ant.i"
    status=1
    summary="$summary, $name deck incomplete"
    continue
  fi
  counts=$(python3 - "$out/antenna_$name.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext("name") for c in root.find("categories").findall("category")]
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
expected += [f"Ant.{r}_{m}" for r in "be" for m in
             ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
expected += [f"Ant.{r}_{v}" for r in "df" for v in
             ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
missing = [r for r in expected if r not in rules]
if missing:
    print("missing rules: " + " ".join(missing))
    sys.exit(1)
markers = {}
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    markers[rule] = markers.get(rule, 0) + 1
total = sum(markers.values())
print(f"{total} markers" + "".join(f" {r}={n}" for r, n in sorted(markers.items())))
sys.exit(0)
EOF
  )
  parse=$?
  if [ $parse -ne 0 ] || [ -z "$counts" ]; then
    echo "check_antenna: the $name deck's report $out/antenna_$name.lyrdb could not be read: $counts"
    status=1
    summary="$summary, $name report unread"
    continue
  fi
  echo "check_antenna: $name deck: $counts"
  case "$counts" in
    "0 markers") ;;
    *) status=1 ;;
  esac
  summary="$summary, $name deck $counts"
done
summary=${summary#, }
if [ $status -eq 0 ]; then
  echo "check_antenna: PASS, $summary"
else
  echo "check_antenna: FAIL, $summary"
fi
exit $status
