# Kit views for the checks

# Read the kit's technology LEF, the cell LEF of every threshold voltage and
# the register files' LEF
proc read_kit_lef {} {
    global env
    set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro_lef [glob $lef_dir/fakeregfile_*.lef] {
        read_lef $macro_lef
    }
}

# Read one corner's Liberty of every cell group and threshold voltage. A
# missing or doubled file is reported through the calling script's fail.
proc read_corner_liberty {lib_dir corner} {
    set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} $lib_dates {
            set lib_files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
            if {[llength $lib_files] != 1} {
                fail "expected one $group $vt $corner library in $lib_dir, found [llength $lib_files]"
            }
            read_liberty [lindex $lib_files 0]
        }
    }
}
