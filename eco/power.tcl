# Power recovery on the kit-update ECO's routed layout

source flow/backend_settings.tcl
source eco/common.tcl
source $env(FLOW_HOOKS)
set out $env(FLOW_OUT)
set kit $env(ECO_KIT)
set summary [open $out/summary.txt w]

# Setup slack at SS that the recovery keeps in hand, and the margins of the
# repair on extracted wires, in ps. The router's timing read 5.8 ps below
# sign-off's between registers on the kit-update ECO, but only 2.8 ps below on
# the paths from the scan inputs into the fabric registers of a recovery trial
# (pr9), so 17.5 ps here keeps sign-off's 20.
set power_setup_margin 17.5
set power_hold_margin 9.5

# Setup slack that the resizer's power recovery may spend down to, in ps, in
# the order tried
set recover_setup_margins {16 14 12 10}

# Clock tree buffers: sizes and threshold voltages to choose from, in the
# order tried, how far ahead of the register files' clock their registers'
# must stay, in ps, and the most registers that one buffer's change may move
set clock_buffer_pattern clkbuf_*
set clock_buffer_sizes {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set clock_buffer_vts {R L SL}
set clock_arrival_margin 5
set clock_slew_limit 65
set clock_buffer_sinks 1000

# Slack below which no data cell moves to a higher threshold voltage, pass by
# pass, in ps: the wide passes first, so that long paths keep their room.
# Passes at 70, 50 and 35 ps were taken back whole after the resizer's
# recovery (trials pr12 to pr14), so they are left out.
set vt_thresholds {150 100}

# Read the kit-update ECO with the kit update's Liberty and layer RC
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_scenes {func shift} {SS TT FF}
source $layer_rc
reread_modes {func shift}
set block [ord::get_db_block]

# Bar the banned cells from every repair, and keep the logic as it is
set banned [lmap entry [read_list $kit/ban_list.txt] {lindex $entry 0}]
set_dont_use [concat $backend_dont_use $banned]
keep_logic
count "banned cells listed" [llength $banned]
record_start

# Time on extracted wires and price the workload's activity
extract_parasitics -for_timing -ext_model_file $rc_rules
read_saif -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)
report_step start

# Keep the scan enable tree as the ECO left it. Case analysis holds it
# constant, so the steps see no timing or slew on it: the resizer sized one of
# its buffers down past the slew limit (runs power-check1 and power-check2),
# and the final repair split one of its nets with a hold buffer that broke the
# limit again (power-check3).
set scan_enable [scan_enable_tree]
set_dont_touch $scan_enable
count "scan enable nets, buffers and inverters kept" [llength $scan_enable]

# Take the fill out and open the routes for changes
remove_fillers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set strips [add_pin_strips]
global_route -start_incremental

# Give each clock tree buffer that drives registers alone the smallest size
# and highest threshold voltage that keeps their clock ahead of the register
# files', its slew within the limit, and the setup and hold margins of their
# paths. The register files hang on buffers of their own, which stay, so the
# skew does not grow.
set latest [expr {[macro_clock_latest] - $clock_arrival_margin}]
count "latest register clock arrival allowed at SS" [format "%.1f ps" $latest]
count "clock tree buffers changed" [resize_clock_buffers $clock_buffer_pattern $clock_buffer_sizes \
    $clock_buffer_vts $latest $clock_slew_limit $power_setup_margin $power_hold_margin $clock_buffer_sinks]

report_step clock

# Size down and swap threshold voltages where the workload's power falls,
# down to the resizer's own margin, which the repair below restores. The
# resizer takes its work back when the worst slack ends under the margin, so
# a higher margin is tried then.
foreach margin $recover_setup_margins {
    set before [master_list]
    repair_timing -recover_power 100 -setup_margin $margin -skip_pin_swap -skip_gate_cloning
    if {[master_list] ne $before} {
        count "resizer's power recovery kept at a margin of" "$margin ps"
        break
    }
    count "resizer's power recovery taken back at a margin of" "$margin ps"
}
report_step resized

# Move data cells with slack to a higher threshold voltage, widest slack first
set swapped 0
foreach threshold $vt_thresholds {
    incr swapped [raise_vt $threshold $power_setup_margin]
}
count "data cells moved to a higher threshold voltage" $swapped
report_step threshold

# Read the constraints again, because the port budgets follow the registers'
# mean clock arrival, which the clock step moved later. The resizer and the
# passes above run before this, since the resizer took its work back at every
# margin once the budgets had moved (trial pr11).
reread_modes {func shift}
report_step budgets

# Legalize the cells of a new size with every other cell locked, and route
# their nets again. A change of threshold voltage keeps the cell's pins.
set resized [resized_since_start]
count "cells of a new size" [llength $resized]
legalize_only $resized
reroute_cells $resized

# Repair setup and hold on the extracted wires with the banned cells barred.
# Setup slack is priced higher than by default, which stopped this repair
# 2.4 ps short of its margin for a fraction of a percent of area.
price_slack_over_area 10
repair_extracted_wires $rc_rules $power_setup_margin $power_hold_margin
report_step repaired

# Lower the threshold voltage of the scan inputs' buffers whose paths into the
# fabric registers keep less than 20 ps. The later budgets cost these paths
# most (+19.7 ps at sign-off in run power-part4), and the flow keeps their
# buffers from every repair. At the repair's own margin of 17.5 ps one buffer
# moved and the next path read +20.1 ps at sign-off (power7, power-part6).
# The footprint and pins stay, so no routing changes.
set port_buffer_setup_margin 20
count "scan input buffers moved to a lower threshold voltage" \
    [speed_port_buffers scan_in_buffer_* {BUFx2_ASAP7_75t_SL} $port_buffer_setup_margin $power_hold_margin]
report_step ports

# Fill the rows and check the rules and antennas
finish_rows $out $strips

# Count the change against the kit-update ECO
report_change

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -for_timing -ext_model_file $rc_rules
report_step final
report_cell_use final $summary
close $summary
