# Cut the core reset pin from its synchronizer
s/\.D(rst_core_n)/.D(1'b1)/
