# Layout picture and placement density map

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $flop_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$fifo_master.lef
read_lef $platform_dir/lef/$deskew_master.lef
read_def $env(FLOW_DEF)
set out $env(FLOW_OUT)

# Draw the layout without the supply nets
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/fxo.png

# Draw a small copy for the README and the run records
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/fxo_small.png

# Sum cell and free row area in square bins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($density_bin * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set rows [expr {([$die dy] + $bin - 1) / $bin}]
for {set i 0} {$i < $columns * $rows} {incr i} {
    set cells($i) 0.0
    set room($i) 0.0
}

proc spread {array_name x0 y0 x1 y1} {
    upvar 1 $array_name area bin bin columns columns
    for {set cx [expr {$x0 / $bin}]} {$cx * $bin < $x1} {incr cx} {
        for {set cy [expr {$y0 / $bin}]} {$cy * $bin < $y1} {incr cy} {
            set dx [expr {min($x1, ($cx + 1) * $bin) - max($x0, $cx * $bin)}]
            set dy [expr {min($y1, ($cy + 1) * $bin) - max($y0, $cy * $bin)}]
            set index [expr {$cy * $columns + $cx}]
            set area($index) [expr {$area($index) + double($dx) * $dy}]
        }
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    spread room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Write the map as a table, rows from the south
set table [open $out/density.csv w]
puts $table "x_um,y_um,density"
set high 0
set peak 0.0
for {set cy 0} {$cy < $rows} {incr cy} {
    for {set cx 0} {$cx < $columns} {incr cx} {
        set index [expr {$cy * $columns + $cx}]
        if {$room($index) < 0.25 * $bin * $bin} {
            set density($index) -1
            continue
        }
        set density($index) [expr {$cells($index) / $room($index)}]
        set peak [expr {max($peak, $density($index))}]
        if {$density($index) > 0.8} {
            incr high
        }
        puts $table [format "%.1f,%.1f,%.3f" [expr {$cx * $density_bin}] [expr {$cy * $density_bin}] $density($index)]
    }
}
close $table
puts [format "density map: %d x %d bins of %.1f um, peak %.2f, %d bins above 0.80" $columns $rows $density_bin $peak $high]

# Paint the map as a PNG, blue for empty through red for full, grey where rows are missing
set scale 12
set pixels ""
for {set cy [expr {$rows - 1}]} {$cy >= 0} {incr cy -1} {
    set line ""
    for {set cx 0} {$cx < $columns} {incr cx} {
        set value $density([expr {$cy * $columns + $cx}])
        if {$value < 0} {
            set rgb [binary format c3 {96 96 96}]
        } else {
            set level [expr {min(1.0, $value)}]
            set red [expr {round(255 * $level)}]
            set blue [expr {round(255 * (1.0 - $level))}]
            set green [expr {round(255 * (1.0 - abs(2.0 * $level - 1.0)))}]
            set rgb [binary format c3 [list $red $green $blue]]
        }
        append line [string repeat $rgb $scale]
    }
    append pixels [string repeat "\x00$line" $scale]
}

proc png_chunk {type data} {
    set body [encoding convertto iso8859-1 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set image [open $out/density.png wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
puts -nonewline $image [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $image [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $image [png_chunk IEND ""]
close $image
