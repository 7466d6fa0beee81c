#!/usr/bin/env bash
# Chain lists that the scan shift must fail
set -uo pipefail
netlist=$1
chains=$2
out=$3
mkdir -p "$out"
source "$(dirname "$0")/../runner.sh"

# Drop the last flop of chain 3 from the list, so that the list is one flop short
awk '
    $1 == 3 && $3 == "flop" { if (seen++) print previous; previous = $0; next }
    $1 == 3 && $3 == "end"  { print $1, $2 - 1, $3, $4, $5; next }
    { print }
' "$chains" > "$out/short_chain.txt"

# Take the lengths from the list, so that the case follows the chains as built
short=$(awk '$1 == 3 && $3 == "end" { print $2 - 1 }' "$chains")
neighbour=$(awk '$1 == 2 && $3 == "end" { print $2 }' "$chains")
if [ -z "$short" ] || [ -z "$neighbour" ]; then
    echo "fault short chain: no chain 2 or 3 in $chains"
    exit 1
fi

if SIMULATE="${SIMULATE:?}" bash scripts/scan_shift.sh "$netlist" "$out/short_chain.txt" "$out/short_chain" \
    > "$out/short_chain.log" 2>&1; then
    case_failed "fault short chain: NOT caught"
elif grep -q "^scan shift: chain 3, $short flops, 128 bits checked, [1-9]" "$out/short_chain.log" \
    && ! grep -q "^scan shift: chain 2, $neighbour flops, 128 bits checked, [1-9]" "$out/short_chain.log"; then
    case_passed "fault short chain: caught on chain 3 alone"
else
    case_failed "fault short chain: failed, but not on chain 3 alone"
fi
finish_cases
