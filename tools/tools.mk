# Tool commands of the flow

FLOW_THREADS ?= 8

# Synthesis: gatesyn runs the project's script with OUT_DIR CW_LANES THREADS SDC FILES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD command scripts of flow/, which take the
# steps that need its own commands from the hooks file
LAYOUT = env FLOW_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_init -threads $(FLOW_THREADS)

# Pictures and checks: OpenROAD, which reads the DEF that laypnr writes
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Simulation and equivalence
SIMULATE = poppy sim
SIMULATE_NETLIST = poppy sim -nospecify
EQUIVALENCE = eqcheck

# Activity of a simulation as SAIF: the file, then the instance path of the design
SIMULATE_THREADS ?= 8
SIMULATE_ACTIVITY = --threads $(SIMULATE_THREADS) --activity $(1) --activity-scope $(2)
