#!/usr/bin/env bash
# Scan shift simulation of the routed netlist
set -euo pipefail
netlist=$1
chains=$2
out=$3

# Take the cell and register-file models
echo "scan shift: cell models"
bash scripts/netlist_models.sh "$out/models"

# Count the flops of each chain in the list
echo "scan shift: chain lengths from $chains"
awk '
    $3 == "flop" { length_of[$1]++ }
    $3 == "end"  { ends[$1] = $2; count++ }
    END {
        if (count == 0) { print "no chain ends in the list" > "/dev/stderr"; exit 1 }
        printf "localparam int SCAN_CHAINS = %d;\n", count
        printf "localparam int SCAN_LENGTHS [SCAN_CHAINS] = '"'"'{"
        for (k = 0; k < count; k++) {
            if (!(k in ends)) { printf "chain %d has no end\n", k > "/dev/stderr"; exit 1 }
            printf "%s%d", (k ? ", " : ""), ends[k]
        }
        printf "};\n"
    }' "$chains" > "$out/chains.svh"
cat "$out/chains.svh"

# Compile and run
{
    for name in ${SCAN_DEFINES:-}; do
        echo "+define+$name"
    done
    cat "$out/models/models.f"
    echo "$netlist"
    echo "tests/cases/scan/scan_shift_tb.sv"
} > "$out/files.f"
echo "scan shift: simulating $netlist"
status=0
${SIMULATE:?} -f "$out/files.f" -I "$out" --top scan_shift_tb > "$out/shift.log" 2>&1 || status=$?
grep "^scan shift:" "$out/shift.log" || true
if [ $status -ne 0 ] || ! grep -q "^scan shift: PASS" "$out/shift.log"; then
    tail -5 "$out/shift.log"
    echo "scan shift: FAIL"
    exit 1
fi
