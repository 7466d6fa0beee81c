#!/usr/bin/env bash
# Kit-update scripts against bad inputs
#
# Usage: tests/cases/kit_update/run_cases.sh OUT_DIR
# Each case must end with the stated status and message. Inputs taken from
# the kit are cut down here at run time, under OUT_DIR.

set -u
cd "$(dirname "$0")/../../.."
out=${1:?usage: run_cases.sh OUT_DIR}
rm -rf "$out"
mkdir -p "$out"
cases=tests/cases/kit_update
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
failed=0

# Run one case: expect NAME pass|fail MESSAGE COMMAND...
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local got=$?
    if [ "$status" = pass ] && [ $got -eq 0 ] && grep -qF "$message" "$out/$name.log"; then
        echo "kit case $name: passed as expected"
    elif [ "$status" = fail ] && [ $got -ne 0 ] && grep -qF "$message" "$out/$name.log"; then
        echo "kit case $name: failed as expected, $(grep -F "$message" "$out/$name.log" | head -1)"
    else
        echo "kit case $name: ended with status $got, expected $status with '$message'"
        sed 's/^/    /' "$out/$name.log" | tail -20
        failed=1
    fi
}

# Cut cell groups out of a Liberty file: cut_cells SOURCE TARGET PREFIX...
cut_cells() {
    python3 - "$@" <<'EOF'
import sys
sys.path.insert(0, "scripts")
from kit_ban_list import parse_liberty, read_text
from derive_liberty import derive
source, target, *prefixes = sys.argv[1:]
names = {cell.name for cell in parse_liberty(read_text(source), source).find("cell")
         if cell.name.startswith(tuple(prefixes))}
print(f"cut {len(names)} cells from {source}: {' '.join(sorted(names))}")
derive(source, target, names)
EOF
}

# Ban list on a library whose cell names do not tell the function
expect ban_neutral pass "PASS ban list: 5 cells" \
    python3 scripts/kit_ban_list.py --liberty $cases/neutral_SLVT_TT.lib --vts SLVT --corners TT \
    -o "$out/neutral_ban_list.txt"
listed=$(grep -v '^#' "$out/neutral_ban_list.txt" 2>/dev/null | cut -d' ' -f1 | sort | tr '\n' ' ')
if [ "$listed" = "GATE_P GATE_R GATE_T GATE_U STORE_A " ]; then
    echo "kit case ban_neutral_list: lists $listed"
else
    echo "kit case ban_neutral_list: lists '$listed', expected GATE_P GATE_R GATE_T GATE_U STORE_A"
    failed=1
fi

# Ban list without an SLVT flip-flop
cut_cells $cases/neutral_SLVT_TT.lib "$out/no_flop_SLVT_TT.lib" STORE_A > "$out/no_flop_cut.log" 2>&1
expect ban_no_flop fail "no SLVT flip-flop" \
    python3 scripts/kit_ban_list.py --liberty "$out/no_flop_SLVT_TT.lib" --vts SLVT --corners TT \
    -o "$out/no_flop_ban_list.txt"

# Ban list on the kit's typical corner with OAI22 cut from RVT
mkdir -p "$out/no_oai22"
for path in "$platform"/lib/NLDM/*_TT_*.lib*; do
    ln -s "$path" "$out/no_oai22/$(basename "$path")"
done
oa_rvt=$(ls "$platform"/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_*.lib* | head -1)
rm "$out/no_oai22/$(basename "$oa_rvt")"
cut_cells "$oa_rvt" "$out/no_oai22/$(basename "$oa_rvt")" OAI22 > "$out/no_oai22_cut.log" 2>&1
expect ban_no_oai22 fail "no OAI22 cell in RVT" \
    python3 scripts/kit_ban_list.py --lib-dir "$out/no_oai22" --corners TT -o "$out/no_oai22_ban_list.txt"

# Banned cells planted in a netlist and a DEF, and a netlist without them
ban_list="$out/kit_ban_list.txt"
expect ban_kit_typical pass "PASS ban list" \
    python3 scripts/kit_ban_list.py --lib-dir "$platform/lib" --corners TT -o "$ban_list"
expect count_planted fail "2 banned instances (2 cells)" \
    python3 scripts/count_banned.py "$ban_list" $cases/planted.v
expect count_planted_def fail "1 banned instances (1 cells)" \
    python3 scripts/count_banned.py "$ban_list" $cases/planted.def
sed 's/XOR2xp5_ASAP7_75t_SL/XOR2x2_ASAP7_75t_SL/; s/SDFHx1_ASAP7_75t_SL/SDFHx1_ASAP7_75t_L/' \
    $cases/planted.v > "$out/clean.v"
expect count_clean pass "PASS banned count: no banned instance" \
    python3 scripts/count_banned.py "$ban_list" "$out/clean.v"
expect count_empty fail "holds no instance" \
    python3 scripts/count_banned.py "$ban_list" $cases/empty.v
expect count_missing fail "cannot read" \
    python3 scripts/count_banned.py "$ban_list" "$out/absent.v"

# Raised capacitance: the kit's files, a layer cut, an unscaled and a changed copy
raise() {
    python3 scripts/raise_capacitance.py --rules "$1" --layer-rc "$2" \
        --tech-lef "$platform/lef/asap7_tech_1x_201209.lef" --out-rules "$3" --out-layer-rc "$4" "${@:5}"
}
expect raise_kit pass "PASS raised capacitance" \
    raise "$platform/rcx_patterns.rules" "$platform/setRC.tcl" "$out/raised.rules" "$out/raised_setRC.tcl"
awk '/^Metal [0-9]+ / { skip = ($2 == 3) } !skip' "$platform/rcx_patterns.rules" > "$out/no_m3.rules"
expect raise_no_m3 fail "no capacitance table for M3" \
    raise "$out/no_m3.rules" "$platform/setRC.tcl" "$out/no_m3_raised.rules" "$out/no_m3_setRC.tcl"
expect raise_unscaled fail "capacitance of M1 scaled by 1.000000, expected 1.08" \
    raise "$platform/rcx_patterns.rules" "$platform/setRC.tcl" "$platform/rcx_patterns.rules" \
    "$platform/setRC.tcl" --check-only
sed 's/-layer M2 -resistance [^ ]*/-layer M2 -resistance 5.0E-02/' "$out/raised_setRC.tcl" > "$out/changed_setRC.tcl"
expect raise_changed_resistance fail "resistance of M2 changed" \
    raise "$platform/rcx_patterns.rules" "$platform/setRC.tcl" "$out/raised.rules" "$out/changed_setRC.tcl" \
    --check-only

# Derived Liberty from the small library, and from a cut-off copy of it
expect derive_neutral pass "PASS derived Liberty: 1 files" \
    python3 scripts/derive_liberty.py --ban-list "$out/neutral_ban_list.txt" --out-dir "$out/derived" \
    $cases/neutral_SLVT_TT.lib
head -n 40 $cases/neutral_SLVT_TT.lib > "$out/cut_off_SLVT_TT.lib"
expect derive_cut_off fail "left open" \
    python3 scripts/derive_liberty.py --ban-list "$out/neutral_ban_list.txt" --out-dir "$out/derived_cut_off" \
    "$out/cut_off_SLVT_TT.lib"

# Swap map on the kit's slow corner, and with a banned cell that nothing drives harder than
expect swap_kit pass "PASS swap map: 42 banned cells mapped" \
    python3 scripts/swap_map.py --ban-list "$ban_list" --lib-dir "$platform/lib/NLDM" -o "$out/swap_map.txt"
{ cat "$ban_list"; echo "XOR2x2_ASAP7_75t_L strongest XOR2 in LVT, planted"; } > "$out/strongest_ban_list.txt"
expect swap_strongest fail "XOR2x2_ASAP7_75t_L: no allowed XOR2 in LVT drives harder than it" \
    python3 scripts/swap_map.py --ban-list "$out/strongest_ban_list.txt" --lib-dir "$platform/lib/NLDM" \
    -o "$out/strongest_swap_map.txt"

if [ $failed -ne 0 ]; then
    echo "FAIL kit cases: a script did not end as expected"
    exit 1
fi
echo "PASS kit cases: every script ended as expected"
