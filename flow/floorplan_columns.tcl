# core from the channel budget
# Each gap and channel has the size that the plan derives from the router's
# demand across it, and the outline follows. Column 0 stands flush with the
# west edge. The east strip is left free for the wires that pass column 3,
# which has no gap to its east. The 52% rule is only reported.
set gaps_total [expr {[lindex $gap_widths 0] + [lindex $gap_widths 1] + [lindex $gap_widths 2]}]
set core_width [expr {ceil((4 * $macro_width + $gaps_total + $east_strip) / $site_width) * $site_width}]

# row heights
# The shallow-FIFO derivative's FIFO row holds a smaller macro.
set row_height_of [dict create hist $macro_height table $macro_height fifo $macro_height]
set fifo_width $macro_width
foreach inst $macros {
    if {[string match {*u_fifo_ram*} [$inst getName]]} {
        dict set row_height_of fifo [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set fifo_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
}

# The SRAM top edges sit 0.8 um above a multiple of 6.9 um, where the
# router reached their top pins without overflow.
proc sram_row_y {wanted_y height} {
    set top [expr {$wanted_y + $height}]
    set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $height}]
}

set row_y {}
set wanted_y [expr {$margin_y + $south_channel}]
foreach kind {hist table fifo} {
    set y [sram_row_y $wanted_y [dict get $row_height_of $kind]]
    dict set row_y $kind $y
    set wanted_y [expr {$y + [dict get $row_height_of $kind] + $row_channel}]
}
set band_bottom [expr {[dict get $row_y fifo] + [dict get $row_height_of fifo]}]
set core_height [expr {ceil(($band_bottom + $band_height - $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set rule_area [expr {$macro_area + $cell_area / $target_utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, the 52%% rule gives %.0f um2" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] $rule_area]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro columns
# Group g stacks histogram, table and FIFO from south to north at R0, in
# the order of the data flow. The channel between histogram and table holds
# the histogram's read register and the engine, and the one between table
# and FIFO the lookup and the hit word.
set column_x [list 0.0]
foreach gap $gap_widths {
    lappend column_x [expr {[lindex $column_x end] + $macro_width + $gap}]
}

foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^groups\[([0-3])\]\.u_group\.u_(hist|table|fifo)_ram\.u_macro$} $name -> group kind]} {
        error "floorplan: macro $name has no place in the columns"
    }
    set x [expr {$margin_x + [lindex $column_x $group]}]
    if {$kind eq "fifo" && [info exists fifo_flush] && $fifo_flush eq "east"} {
        set x [expr {$x + $macro_width - $fifo_width}]
    }
    set y [dict get $row_y $kind]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: gaps %s um, rows at y %.2f %.2f %.2f um, band %.2f um" \
    $gap_widths {*}[dict values $row_y] [expr {$margin_y + $core_height - $band_bottom}]]

# channel mouths
# Soft blockages keep global placement out of the ends of the channels
# between stacked macros, whose mouths overflowed when filled. The rest of
# each channel holds the logic between the macros' data edges.
set mouth 30.0
for {set group 0} {$group < 4} {incr group} {
    set x0 [expr {$margin_x + [lindex $column_x $group]}]
    set x1 [expr {$x0 + $macro_width}]
    foreach {lower upper} {hist table table fifo} {
        set y0 [expr {[dict get $row_y $lower] + $macro_height}]
        set y1 [dict get $row_y $upper]
        create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $mouth}] $y1]
        create_blockage -soft -region [list [expr {$x1 - $mouth}] $y0 $x1 $y1]
    }
}

# row channels
# The channels' horizontal tracks run out first, so their density is capped
# and the group logic that need not sit at a macro edge moves to the gaps.
for {set group 0} {$group < 4} {incr group} {
    set x0 [expr {$margin_x + [lindex $column_x $group]}]
    set x1 [expr {$x0 + $macro_width}]
    foreach {lower upper} {hist table table fifo} {
        set y0 [expr {[dict get $row_y $lower] + $macro_height}]
        set y1 [dict get $row_y $upper]
        create_blockage -max_density $row_channel_max_density -region [list [expr {$x0 + $mouth}] $y0 [expr {$x1 - $mouth}] $y1]
    }
}

# south channel
# It holds the histograms' write-back pins, so it is capped like the row
# channels.
create_blockage -max_density $row_channel_max_density \
    -region [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {[dict get $row_y hist] - $macro_halo}]]

# encoder band
create_blockage -max_density $band_max_density \
    -region [list $margin_x [expr {$band_bottom + $macro_halo}] \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

