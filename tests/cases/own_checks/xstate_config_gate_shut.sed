# Hold the register bank's clock gate shut, so that no reset reaches the registers behind it
/u_register_bank\.u_config_gate\.u_cell /,/);/s/\.ENA([^)]*)/.ENA(1'b0)/
