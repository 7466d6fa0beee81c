#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
top=${EQUIVALENCE_TOP:-fxo}
defines=()
for name in ${EQUIVALENCE_DEFINES:-}; do
    defines+=(-D "$name")
done

# eqcheck refuses links in its paths and inputs in its own folder, so the inputs go one folder below
mkdir -p "$out/in"
out=$(realpath "$out")
rm -rf "$out/in/stages"
cp -r "$stages" "$out/in/stages"

# A netlist with scan drives scan_out from the chains, so the port leaves both designs
remove=()
if grep -q 'SDFH' "$netlist"; then
    remove=(--remove-port scan_out)
    python3 - "$netlist" "$out/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*scan_out,", "", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EDIT
else
    cp "$netlist" "$out/in/net.v"
fi

# Collect the slow-corner Liberty, macros last
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_128x64.lib")

echo "equivalence: reference of the RTL"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${defines[@]}" "${lib_flags[@]}" "${remove[@]}" -o "$out/in/ref.v" --findings "$out/in/ref.findings" "$@" \
    > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# An x of the RTL may take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
    golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${FLOW_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: eqcheck on $netlist"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: not equivalent" ;;
    *) echo "equivalence: no verdict (exit $status)" ;;
esac
exit $status
