# Scan flip-flop swap

source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in the netlist"
}

# Replace each flip-flop by the scan flip-flop of the same drive and threshold
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set unscanned 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set unscanned 1
        }
    }
    if {$unscanned} {
        lappend exempt $name
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # Note the nets, then rebuild the instance under its own name
    set nets {}
    foreach term {CLK D QN} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL"} {
            dict set nets $term $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        [$scan_flop findITerm $term] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse any other register, since it has no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match DFF* $master_name] && [$inst getName] ni $exempt} {
        error "flip-flop [$inst getName] ($master_name) has no scan twin"
    }
}

puts "scan swap: $swapped flip-flops replaced, [llength $exempt] left unscanned"
foreach name $exempt {
    puts "  unscanned $name"
}

write_db $env(FLOW_OUT)/fxo.odb
write_def $env(FLOW_OUT)/fxo.def
