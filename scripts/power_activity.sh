#!/usr/bin/env bash
# Workload activity of a routed netlist
set -uo pipefail

netlist=${1:-}
top=${2:-}
out=${3:-}
bench_design=design.json

fail() {
    echo "FAIL power activity: $*"
    exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$top" ] && [ -n "$out" ] || fail "usage: power_activity.sh NETLIST TOP OUT_DIR"
[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE"
[ -n "${ACTIVITY_NETS:-}" ] || fail "no activity file of the simulator in ACTIVITY_NETS"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$netlist" "$bench_design"; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$ACTIVITY_NETS"

# Take the cell and register-file models, as the scan shift simulation does
echo "power activity: cell models"
bash scripts/netlist_models.sh "$out/models" || fail "cannot write the cell models to $out/models"

# List the bench, the models and the netlist
bench=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(bench["top"], bench["files"][-1], " ".join(bench["files"][:-1]))
' "$bench_design") || fail "cannot read the bench from $bench_design"
read -r bench_top bench_top_file bench_files <<< "$bench"
{
    for name in ${ACTIVITY_DEFINES:-}; do
        echo "+define+$name"
    done
    for file in $bench_files; do
        echo "$file"
    done
    cat "$out/models/models.f"
    echo "$netlist"
    echo "$bench_top_file"
} > "$out/files.f"

# Run the workload and record the design's nets
echo "power activity: workload on $netlist, top $top, defines ${ACTIVITY_DEFINES:-none}"
started=$(date +%s)
$SIMULATE -f "$out/files.f" -I tb --top "$bench_top" +test=workload > "$out/workload.log" 2>&1
status=$?
echo "power activity: simulation took $(( $(date +%s) - started )) s, log in $out/workload.log"
grep "^FIGURE\|^run workload: [0-9]* core cycles" "$out/workload.log"
if [ $status -ne 0 ] || [ "$(tail -1 "$out/workload.log")" != "BENCH PASS" ]; then
    tail -5 "$out/workload.log"
    fail "the workload run did not pass (simulator exit $status)"
fi
[ -s "$ACTIVITY_NETS" ] || fail "the simulator wrote no activity to $ACTIVITY_NETS"

# Move the activity from nets to cell pins. The result replaces the old file
# in one step, because a breakdown or an ECO in another make can be reading it.
python3 scripts/saif_pins.py --top "$top" --scope "${ACTIVITY_SCOPE:-fxo_tb/dut}" "$netlist" "$ACTIVITY_NETS" \
    "$out/workload.saif.$$" || { rm -f "$out/workload.saif.$$"; fail "cannot convert $ACTIVITY_NETS"; }
mv "$out/workload.saif.$$" "$out/workload.saif" || fail "cannot write $out/workload.saif"
echo "PASS power activity: $out/workload.saif"
