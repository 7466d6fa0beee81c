#!/usr/bin/env bash
# Simulation models of a routed netlist's cells and register files
set -euo pipefail
out=${1:?usage: netlist_models.sh OUT_DIR}
platform=${FLOW_HOME:?}/platforms/asap7
mkdir -p "$out"

# Copy the kit's RVT cell models under every threshold voltage. Flip-flop and
# latch outputs get 10 ps, so that a zero-delay clock tree of uneven depth
# cannot let a bit run through two flops in one edge.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for vt in L R SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #(0.01) (\2, /' \
            "$model" > "$out/${name}_$vt.v"
    done
done

# List them as libraries for the simulator, then the register files' models
{
    for model in "$out"/*.v; do
        echo "-v $model"
    done
    echo "macros/fakeregfile_64x64.v"
    echo "macros/fakeregfile_128x64.v"
} > "$out/models.f"
