#!/usr/bin/env bash
# Power breakdown against its test cases
#
# Usage: OPENROAD=... tests/cases/power/run_cases.sh OUT_DIR

set -u

out_dir=${1:?usage: run_cases.sh OUT_DIR}
cases=tests/cases/power
mkdir -p "$out_dir"
source "$(dirname "$0")/../runner.sh"

# Drop one pin of the good activity, which leaves 13 of 14 cell pins annotated
sed '/^(INSTANCE output1$/,/^)$/{/^(Y /d}' "$cases/power_small_full.saif" > "$out_dir/power_small_partial.saif"
if cmp -s "$cases/power_small_full.saif" "$out_dir/power_small_partial.saif"; then
    case_failed "case partial: the edit changed nothing in $cases/power_small_full.saif"
fi

small="POWER_DEF=$cases/power_small.def POWER_SDC=$cases/power_small.sdc POWER_CORNER=SS"
small="$small POWER_LIB_DIR=${FLOW_HOME:?}/platforms/asap7/lib/NLDM"
run_case good "PASS power_breakdown SS: leakage" \
    env $small POWER_SAIF=$cases/power_small_full.saif POWER_OUT=$out_dir/good $OPENROAD flow/power_breakdown.tcl
run_case partial "FAIL power_breakdown SS: 13 of 14 pins annotated (92.86%), below the 95.0% floor" \
    env $small POWER_SAIF=$out_dir/power_small_partial.saif POWER_OUT=$out_dir/partial $OPENROAD flow/power_breakdown.tcl
run_case wrong_scope "FAIL power_breakdown SS: 0 of 14 pins annotated" \
    env $small POWER_SAIF=$cases/power_small_full.saif POWER_SCOPE=fxo_tb/other POWER_OUT=$out_dir/wrong_scope \
    $OPENROAD flow/power_breakdown.tcl
run_case missing_activity "FAIL power_breakdown SS: missing file" \
    env $small POWER_SAIF=$out_dir/none.saif POWER_OUT=$out_dir/missing $OPENROAD flow/power_breakdown.tcl
run_case typical_without_parasitics "FAIL power_breakdown TT: the typical corner needs the router's" \
    env $small POWER_CORNER=TT POWER_SAIF=$cases/power_small_full.saif POWER_OUT=$out_dir/no_spef \
    $OPENROAD flow/power_breakdown.tcl
run_case typical_without_rules "FAIL power_breakdown TT: the typical corner needs the layout kit's" \
    env $small POWER_CORNER=TT POWER_SPEF=$cases/power_small.def POWER_SAIF=$cases/power_small_full.saif \
    POWER_OUT=$out_dir/no_rules $OPENROAD flow/power_breakdown.tcl

# The read data of a register file and the cells behind it keep the file's
# activity only where the breakdown reads its copy of the register file's
# Liberty, so every pin of this layout counts as annotated.
run_case register_file "PASS power_breakdown SS: leakage" \
    env $small POWER_DEF=$cases/power_regfile.def POWER_SAIF=$cases/power_regfile.saif POWER_OUT=$out_dir/regfile \
    $OPENROAD flow/power_breakdown.tcl
if grep -q "^PASS power_breakdown SS: .* 8 of 8 pins annotated" "$out_dir/register_file.log"; then
    case_passed "case register_file pins: all 8 connected pins take the file's activity"
else
    case_failed "case register_file pins: expected 8 of 8 pins annotated"
fi

# Units of the cells without one in their names: the input and hold buffers
# drive the encoder's register, and the output buffer drives only a port, so
# it takes the crossbar register that drives it.
expected_units="encoders 3|crossbar 2|clock tree 1"
units=$(awk -F'\t' '$2 == "unit" { printf "%s%s %s", (n++ ? "|" : ""), $3, $4 }' "$out_dir/good/power_SS.tsv" 2>/dev/null)
if [ "$units" = "$expected_units" ]; then
    case_passed "case good units: as expected, $units"
else
    case_failed "case good units: expected '$expected_units', got '${units:-no table}'"
fi

echo "power breakdown cases: $passed as expected, $failed not"
if [ "$failed" -ne 0 ]; then
    echo "FAIL power breakdown cases"
    exit 1
fi
echo "PASS power breakdown cases"
