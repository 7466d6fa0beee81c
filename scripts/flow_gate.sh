#!/usr/bin/env bash
# Flow gate on a finished layout
set -uo pipefail
final=$1
out=$2
pending_file=${GATE_PENDING:-signoff/pending}
mkdir -p "$out"
rm -f "$out"/findings_*.txt

failed=0
first=1
for run in ${GATE_RUNS:?}; do
    mode=${run%%:*}
    corner=${run#*:}
    echo "gate: session $mode at $corner"
    if ! GATE_DB=$final/fxo.odb GATE_SPEF_DIR=$final GATE_MODE=$mode GATE_CORNER=$corner GATE_OUT=$out \
        GATE_LAYOUT=$first ${LAYOUT:?} scripts/flow_gate.tcl > "$out/session_${mode}_$corner.log" 2>&1; then
        tail -5 "$out/session_${mode}_$corner.log"
        echo "gate: FAIL session $mode at $corner ended in an error"
        failed=1
    elif ! grep -q "^gate: session $mode $corner done" "$out/session_${mode}_$corner.log"; then
        echo "gate: FAIL session $mode at $corner did not finish"
        failed=1
    fi
    grep "^gate: " "$out/session_${mode}_$corner.log" | grep -v "^gate:   "
    first=0
done

# Each finding fails unless a pending row covers its key
pending=()
if [ -f "$pending_file" ]; then
    while read -r key reason; do
        [[ -z "$key" || "$key" == \#* ]] && continue
        pending+=("$key")
    done < "$pending_file"
fi
findings=0
open=0
while IFS=$'\t' read -r key detail; do
    findings=$((findings + 1))
    listed=0
    for pattern in "${pending[@]}"; do
        # shellcheck disable=SC2053
        if [[ "$key" == $pattern ]]; then
            listed=1
        fi
    done
    if [ $listed -eq 1 ]; then
        echo "gate: pending $key: $detail"
    else
        echo "gate: open $key: $detail"
        open=$((open + 1))
    fi
done < <(sort -u "$out"/findings_*.txt 2>/dev/null)

echo "gate: $findings findings, $open not pending"
if [ $failed -eq 0 ] && [ $open -eq 0 ]; then
    echo "flow gate: PASS"
else
    echo "flow gate: FAIL"
    exit 1
fi
