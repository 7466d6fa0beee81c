# Cut the core reset pin from its synchronizer: at the flip-flop in the
# synthesized netlist, at the input buffer in the routed one
s/\.D(rst_core_n)/.D(1'b1)/
s/\.A(rst_core_n)/.A(1'b1)/
