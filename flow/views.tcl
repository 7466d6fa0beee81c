# Hand-off views

source flow/backend_settings.tcl
set final $env(FLOW_FINAL)
set out $env(FLOW_OUT)
read_db $final/fxo.odb

# A timing view is written in a session of its own for each corner, from
# constraints without the board's driving cell, which would count in every arc.
if {[info exists env(FLOW_CORNER)]} {
    set corner $env(FLOW_CORNER)
    set model_sdc $out/model_sdc_$corner
    file mkdir $model_sdc
    foreach name {fxo_func.sdc fxo_common.sdc} {
        set source [open constraints/$name]
        set text [read $source]
        close $source
        set kept {}
        foreach line [split $text \n] {
            if {[string match set_driving_cell* $line]} {
                continue
            }
            lappend kept [string map [list constraints/fxo_common.sdc $model_sdc/fxo_common.sdc] $line]
        }
        set copy [open $model_sdc/$name w]
        puts -nonewline $copy [join $kept \n]
        close $copy
    }
    set ::clock_tree_built 1
    read_scenes {func} [list $corner] $model_sdc
    read_spef $final/fxo_$corner.spef
    reread_modes {func} $model_sdc
    write_timing_model -scene func_$corner -library_name ${design_top}_$corner -cell_name $design_top \
        $out/${design_top}_$corner.lib
} else {
    # Write the abstract
    write_abstract_lef $out/$design_top.lef

    # Write the pins by edge, west to east on the north and south edges and south to north on the others
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
                    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
                set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
                set along [expr {$edge in {north south} ? $x : $y}]
                lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    set order [open $out/${design_top}_pins.txt w]
    puts $order "# edge position_um pin layer x_um y_um"
    foreach edge {north east south west} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $pins $edge]] {
            lassign $pin edge along name layer x y
            puts $order [format "%-5s %9.3f %-20s %-3s %9.3f %9.3f" $edge [expr {$along / double($dbu)}] $name $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    close $order
    puts "views: [llength $pins] pin shapes by edge"

    # Copy the netlist, parasitics and layout beside the abstract under the design's name, and the
    # constraints, which every level shares, under their own
    foreach file [concat [list $final/fxo.v $final/fxo.gds] [glob $final/fxo_*.spef]] {
        file copy -force $file $out/[regsub {^fxo} [file tail $file] $design_top]
    }
    foreach file [glob constraints/fxo_*.sdc] {
        file copy -force $file $out/[file tail $file]
    }
}
