#!/usr/bin/env bash
# Four-state reset check of a netlist
#
# Usage: SIMULATE="netlist simulator command" scripts/xstate_check.sh NETLIST OUT_DIR [SECONDS]

set -u

netlist=${1:-}
out_dir=${2:-}
time_limit=${3:-1800}

fail() {
    echo "FAIL xstate: $*"
    exit 1
}

# Check the inputs
[ -n "$netlist" ] && [ -n "$out_dir" ] || fail "usage: xstate_check.sh NETLIST OUT_DIR [SECONDS]"
[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files=(
    "$cell_dir"/asap7sc7p5t_AO_RVT_TT_201020.v
    "$cell_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$cell_dir"/asap7sc7p5t_OA_RVT_TT_201020.v
    "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    "$cell_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
project_models=(macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v sim/cells/ICGx1_ASAP7_75t_R.v)
for file in "$netlist" "${cell_files[@]}" "${project_models[@]}" scripts/xstate_tb.sv; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
netlist=$(realpath "$netlist")
out_dir=$(realpath "$out_dir")
echo "xstate: netlist $netlist"

# Build the cell models for every threshold voltage
#
# The kit ships RVT models only, and the LVT and SLVT cells behave alike, so
# each module is copied under the _L and _SL names. The user-defined primitives
# repeat across the kit's files and are kept once. The project's own ICGx1 model
# replaces the kit's.
awk -v out="$out_dir/cells.v" '
    /^primitive / {
        name = $2
        sub(/\(.*/, "", name)
        keep = !(name in seen)
        seen[name] = 1
        in_primitive = 1
    }
    in_primitive {
        if (keep) print > out
        if (/^endprimitive/) in_primitive = 0
        next
    }
    /^module / {
        name = $2
        sub(/\(.*/, "", name)
        skip = (name == "ICGx1_ASAP7_75t_R")
        body = ""
        in_module = 1
    }
    in_module {
        body = body $0 "\n"
        if (/^endmodule/) {
            in_module = 0
            if (!skip) {
                printf "%s", body > out
                low = body
                sub(/_ASAP7_75t_R /, "_ASAP7_75t_L ", low)
                printf "%s", low > out
                super = body
                sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ", super)
                printf "%s", super > out
            }
        }
        next
    }
' "${cell_files[@]}" || fail "cannot copy the cell models"
modules=$(grep -c "^module " "$out_dir/cells.v")
[ "$modules" -gt 500 ] || fail "only $modules cell models in $out_dir/cells.v"
echo "xstate: $modules cell models in $out_dir/cells.v"

# List the sources
#
# Cell models that the netlist leaves unused stand as tops of their own, which
# costs little and spares a library option.
{
    for name in ${XSTATE_DEFINES:-}; do
        echo "+define+$name"
    done
    echo "$PWD/scripts/xstate_tb.sv"
    echo "$netlist"
    echo "$out_dir/cells.v"
    for file in "${project_models[@]}"; do
        echo "$PWD/$file"
    done
} > "$out_dir/files.f"

# Simulate
echo "xstate: simulating, at most $time_limit s, log in $out_dir/sim.log"
started=$(date +%s)
timeout "$time_limit" $SIMULATE -f "$out_dir/files.f" > "$out_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
grep "^xstate:" "$out_dir/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"

# Judge the run
verdict=$(grep -E "XSTATE (PASS|FAIL)" "$out_dir/sim.log" | tail -1)
if [ -z "$verdict" ]; then
    tail -20 "$out_dir/sim.log"
    fail "no verdict in $out_dir/sim.log (simulator exit $status)"
fi
figure=${verdict#*XSTATE * }
if [ "$status" -ne 0 ] || [[ "$verdict" != *"XSTATE PASS"* ]]; then
    echo "FAIL xstate: $figure (simulator exit $status, $elapsed s)"
    exit 1
fi
echo "PASS xstate: $figure ($elapsed s)"
