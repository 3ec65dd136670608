set platform $::env(FLOW_HOME)/platforms/sky130hd
# The band cap holds at the start of placement, the rest on the placed design.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/layout/8_detail_place.def"}]

# flow settings
# A grade's or derivative's own settings follow the base's and replace them.
set settings_files [list flow/settings.tcl]
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    lappend settings_files flow/settings_$::env(FLOW_GRADE).tcl
}
foreach settings_file $settings_files {
    foreach line [split [read [open $settings_file]] \n] {
        if {[regexp {^set (\w+) ([^\s\{\[\$]+)$} $line -> name value] ||
            [regexp {^set (\w+) \{([^\}]*)\}$} $line -> name value]} {
            set setting($name) $value
        }
    }
}

# misses that tb/pending lists are reported but do not fail the check
set pending_keys {}
foreach line [split [read [open tb/pending]] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending_keys $key
    }
}

set failures 0
proc judge {ok text {key ""}} {
    global failures pending_keys
    if {$ok} {
        puts "pass: $text"
    } elseif {$key ne "" && $key in $pending_keys} {
        puts "FAIL (listed as $key in tb/pending): $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_buffer {master_name} {
    regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master_name
}

proc is_flop {master_name} {
    regexp {__s?e?df[a-z]+_[0-9]+$} $master_name
}

proc is_tap {master_name} {
    string match *tapvpwrvgnd* $master_name
}

proc rect_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [box_um [$block getCoreArea]]
set fifo_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set fifo_top [expr {max($fifo_top, [lindex [box_um [$inst getBBox]] 3])}]
    }
}

# band density at the start of placement
if {$stage eq "start"} {
    set band [list [lindex $core 0] [expr {$fifo_top + $setting(macro_halo)}] [lindex $core 2] [lindex $core 3]]
    set band_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_tap [$master getName]]} {
            continue
        }
        set band_cells [expr {$band_cells + [rect_overlap [box_um [$inst getBBox]] $band]}]
    }
    set band_area [expr {([lindex $band 2] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 1])}]
    set band_density [expr {100.0 * $band_cells / $band_area}]
    judge [expr {$band_density <= $setting(band_max_density) + 0.5}] \
        [format "encoder band at %.1f%% after global placement (cap %s%%)" $band_density $setting(band_max_density)]
    puts "check_floorplan: $failures failed"
    exit [expr {$failures > 0}]
}

# placed design
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]

# utilization
set macros {}
set macro_area 0.0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getArea] / $dbu / $dbu}]
    } elseif {![is_tap [$master getName]] && ![is_buffer [$master getName]] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getArea] / $dbu / $dbu}]
    }
}
judge [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# the double-hit revision aims at 56% in the base outline
if {[info exists ::env(TARGET_UTILIZATION)] && $::env(TARGET_UTILIZATION) ne ""} {
    set setting(target_utilization) $::env(TARGET_UTILIZATION)
}
judge [expr {abs($utilization - 100.0 * $setting(target_utilization)) <= 3.0}] \
    [format "utilization %.1f%% (target %.0f%%, cells %.0f um2 over %.0f um2 outside the macros)" \
        $utilization [expr {100.0 * $setting(target_utilization)}] $cell_area [expr {$core_area - $macro_area}]] \
    utilization
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? $::env(FLOW_GRADE) : "base"}]
judge [expr {abs($core_width / $core_height - 2.0) < 0.05}] \
    [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]] \
    core_aspect:$grade

# macros
judge [expr {[llength $macros] == 12}] "[llength $macros] macros"
set column_x {}
set pitches {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [box_um [$inst getBBox]]
    judge [expr {[$inst getOrient] eq "R0"}] "$name at [$inst getOrient]"
    judge [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}] "$name fixed"
    if {![regexp {^groups\[([0-3])\]\.u_group\.u_(hist|table|fifo)_ram\.u_macro$} $name -> group kind]} {
        judge 0 "$name belongs to no column"
        continue
    }
    dict set column_x $group $kind [lindex $box 0]
    dict set column_y $group $kind [lindex $box 1]
    dict set kind_width $kind [expr {[lindex $box 2] - [lindex $box 0]}]
    dict set kind_height $kind [expr {[lindex $box 3] - [lindex $box 1]}]
    set top [lindex $box 3]
    set offset [expr {$top - 6.9 * floor(($top - 0.8) / 6.9) - 0.8}]
    judge [expr {$offset < 0.01 || $offset > 6.89}] [format "$name top edge %.2f um on the 6.9 um grid plus 0.8" $top]
}
# The shallow-FIFO derivative's FIFO stands flush with its column's east
# edge.
set macro_width [dict get $kind_width hist]
set height [dict get $kind_height hist]
set fifo_shift 0.0
if {[info exists setting(fifo_flush)] && $setting(fifo_flush) eq "east"} {
    set fifo_shift [expr {$macro_width - [dict get $kind_width fifo]}]
}
for {set group 0} {$group < 4} {incr group} {
    dict set column_x $group fifo [expr {[dict get $column_x $group fifo] - $fifo_shift}]
    set xs [dict values [dict get $column_x $group]]
    judge [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 0.01}] "group $group stacked in one column"
    set ys [dict get $column_y $group]
    judge [expr {[dict get $ys hist] < [dict get $ys table] && [dict get $ys table] < [dict get $ys fifo]}] \
        "group $group histogram, table, FIFO from south to north"
    if {$group > 0} {
        lappend pitches [expr {[dict get $column_x $group hist] - [dict get $column_x [expr {$group - 1}] hist]}]
    }
}

for {set group 1} {$group < 4} {incr group} {
    set gap [expr {[lindex $pitches [expr {$group - 1}]] - $macro_width}]
    set planned [lindex $setting(gap_widths) [expr {$group - 1}]]
    judge [expr {abs($gap - $planned) < 1.0}] [format "gap west of column %d %.2f um (planned %s)" $group $gap $planned]
}
set west [expr {[dict get $column_x 0 hist] - [lindex $core 0]}]
set east [expr {[lindex $core 2] - [dict get $column_x 3 hist] - $macro_width}]
judge [expr {$west < 1.0}] [format "column 0 flush with the west edge (%.2f um)" $west]
judge [expr {abs($east - $setting(east_strip)) < 1.0}] [format "east strip %.2f um (planned %s)" $east $setting(east_strip)]

# macro placement of the base
# The double-hit revision must keep every macro where the base has it.
if {[info exists ::env(BASE_DEF)] && $::env(BASE_DEF) ne ""} {
    set base_text [read [open $::env(BASE_DEF)]]
    set base_macros [regexp -all -inline {\- (\S+) sky130_sram_2kbyte_1rw1r_32x512_8 [^;(]*\( (-?\d+) (-?\d+) \) (\S+)} $base_text]
    judge [expr {[llength $base_macros] == 5 * [llength $macros]}] \
        "[expr {[llength $base_macros] / 5}] macros in the base layout $::env(BASE_DEF)"
    foreach {all base_name base_x base_y base_orient} $base_macros {
        set inst [$block findInst [string map {\\ ""} $base_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $base_name]
        }
        if {$inst eq "NULL"} {
            judge 0 "macro $base_name of the base is missing"
            continue
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set base_orient [dict get {N R0 S R180 FN MY FS MX E R270 W R90 FE MXR90 FW MYR90} $base_orient]
        judge [expr {$x == $base_x && $y == $base_y && $orient eq $base_orient}] \
            "[plain_name $inst] at ($x, $y) $orient as in the base"
    }
}

# keep-outs
set halo $setting(macro_halo)
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        if {[rect_overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]] > 0} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
judge [expr {$soft == 16}] "$soft soft blockages at the channel mouths"

# region densities
proc density {region} {
    global block
    set cells 0.0
    set free 0.0
    foreach row [$block getRows] {
        set free [expr {$free + [rect_overlap [box_um [$row getBBox]] $region]}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![is_tap [$master getName]]} {
            set cells [expr {$cells + [rect_overlap [box_um [$inst getBBox]] $region]}]
        }
    }
    expr {$free > 0 ? 100.0 * $cells / $free : 0.0}
}
set band [list [lindex $core 0] [expr {$fifo_top + $halo}] [lindex $core 2] [lindex $core 3]]
puts [format "density: encoder band %.1f%%" [density $band]]
set stack_top [expr {$fifo_top + $halo}]
set left [lindex $core 0]
for {set group 0} {$group <= 4} {incr group} {
    set right [expr {$group < 4 ? [dict get $column_x $group hist] : [lindex $core 2]}]
    if {$right - $left > 1.0} {
        puts [format "density: gap west of column %d %.1f%%" $group [density [list $left [lindex $core 1] $right $stack_top]]]
    }
    if {$group < 4} {
        set left [expr {$right + $macro_width}]
        set x0 [dict get $column_x $group hist]
        set ys [dict get $column_y $group]
        puts [format "density: column %d channels %.1f%% / %.1f%%" $group \
            [density [list $x0 [expr {[dict get $ys hist] + $height}] [expr {$x0 + 683.1}] [dict get $ys table]]] \
            [density [list $x0 [expr {[dict get $ys table] + $height}] [expr {$x0 + 683.1}] [dict get $ys fifo]]]]
        if {$fifo_shift > 0} {
            puts [format "density: column %d pocket %.1f%%" $group [density [list $x0 [dict get $ys fifo] \
                [expr {$x0 + $fifo_shift - $halo}] [expr {[dict get $ys fifo] + [dict get $kind_height fifo]}]]]]
        }
    }
}
puts [format "density: south channel %.1f%%" [density [list [lindex $core 0] [lindex $core 1] [lindex $core 2] [expr {[dict get $column_y 0 hist] - $halo}]]]]

# pins
set tech [[ord::get_db] getTech]
set max_layer [[$tech findLayer $setting(max_routing_layer)] getRoutingLevel]
set north {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    set edge [expr {$y1 >= [lindex $die 3] - 0.01 ? "north" : ($y0 <= [lindex $die 1] + 0.01 ? "south" : "side")}]
    if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend misplaced "$name on $layer"
    }
    if {[regexp {^(fe_|ro_)} $name]} {
        if {$edge ne "north" || $layer ne $setting(pin_layer)} {
            lappend misplaced "$name on $edge edge, $layer"
        }
        lappend north [list [expr {($x0 + $x1) / 2.0}] $name]
    } elseif {$edge ne "south"} {
        lappend misplaced "$name on $edge edge"
    }
}
judge [expr {[llength $misplaced] == 0}] "pin sides and layers ([join [lrange $misplaced 0 4] {, }])"
set expected {}
for {set pair 0} {$pair < 8} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    lappend expected "fe_strobe\[$even\]"
    for {set tap 0} {$tap < 128} {incr tap} {
        lappend expected "fe_snapshot_$even\[$tap\]" "fe_snapshot_$odd\[[expr {127 - $tap}]\]"
    }
    lappend expected "fe_strobe\[$odd\]"
}
set north [lsort -real -index 0 $north]
set order [lmap pin $north { lindex $pin 1 }]
set front_end [lrange $order 0 [expr {[llength $expected] - 1}]]
set first_wrong [lsearch -exact [lmap a $front_end b $expected { expr {$a eq $b} }] 0]
judge [expr {$first_wrong < 0 && [llength $front_end] == [llength $expected]}] \
    "north pin order of the front end ([llength $front_end] pins[expr {$first_wrong < 0 ? "" : ", first wrong: [lindex $front_end $first_wrong] for [lindex $expected $first_wrong]"}])"
set link [lrange $order [llength $expected] end]
judge [expr {[llength $link] == 68 && [llength [lsearch -all -not -regexp $link {^ro_}]] == 0}] \
    "readout link at the east end of the north edge ([llength $link] pins)"
set steps [lmap a [lrange $north 0 end-1] b [lrange $north 1 end] { format %.2f [expr {[lindex $b 0] - [lindex $a 0]}] }]
judge [expr {[lsort -unique $steps] eq [format %.2f $setting(north_pin_pitch)]}] "north pins at $setting(north_pin_pitch) um"

# routing layers
judge [expr {$setting(min_routing_layer) eq "met1" && $setting(max_routing_layer) eq "met4"}] \
    "signal layers $setting(min_routing_layer) to $setting(max_routing_layer)"
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
judge [expr {[lsort [dict keys $grid_layers]] eq {met1 met4 met5}}] "grid straps on [lsort [dict keys $grid_layers]]"

# scan chains
# Repairs put buffers and inverter pairs on the scan paths, so chains are
# traced through both.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list scan $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
set chain_count 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        judge 0 "chain $chain has no scan input"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set previous ""
    set end ""
    set problems {}
    while {1} {
        set loads [loads_through_buffers $net]
        set scans [lsearch -all -inline -index 0 $loads scan]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $scans] > 1} {
            lappend problems "[llength $scans] scan inputs after [expr {$previous eq {} ? "scan_in" : [plain_name $previous]}]"
            break
        }
        if {[llength $scans] == 0} {
            set end [lindex [lsearch -all -inline -glob [lmap port $ports { lindex $port 1 }] scan_out*] 0]
            break
        }
        set inst [lindex $scans 0 1]
        incr length
        dict set clocks [clock_port [$inst findITerm CLK]] 1
        set previous $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > 5000} {
            lappend problems "open after [plain_name $inst]"
            break
        }
    }
    incr chained $length
    if {$length > 0} {
        incr chain_count
    }
    set wanted_clock [expr {$chain == $setting(axi_chain) ? "clk_axi" : "clk_core"}]
    judge [expr {$end eq "scan_out\[$chain\]" && [llength $problems] == 0}] \
        "chain $chain ends at [expr {$end eq {} ? "nothing" : $end}] [join $problems {, }]"
    judge [expr {$length > 0 && $length <= $setting(max_chain_length)}] "chain $chain holds $length flops"
    judge [expr {[dict keys $clocks] eq [list $wanted_clock]}] "chain $chain on [dict keys $clocks]"
    if {$previous ne ""} {
        judge [expr {![string match $setting(sync_first_stage_pattern) [plain_name $previous]]}] \
            "chain $chain ends on [plain_name $previous]"
    }
}
judge [expr {$chain_count == 16}] "$chain_count chains"
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# spare cells
# Spare flops are plain flops outside the chains, and every spare input
# but a clock or a diode is tied low, so no spare is in use.
set spare_cells 0
set spare_area 0.0
set spare_flops 0
set loose_flops {}
set untied {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {![string match $setting(spare_pattern) $name]} {
        if {[is_flop [$master getName]] && [$inst findITerm SCD] eq "NULL"} {
            lappend loose_flops $name
        }
        continue
    }
    incr spare_cells
    set spare_area [expr {$spare_area + [$master getArea] / $dbu / $dbu}]
    if {[is_flop [$master getName]]} {
        incr spare_flops
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend loose_flops $name
        }
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK DIODE}} {
            continue
        }
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getName] eq "LO" && [string match $setting(spare_pattern) [plain_name [$other getInst]]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend untied $name/$pin
        }
    }
}
judge [expr {$spare_cells > 0}] [format "%d spare cells, %.0f um2 (%.2f%% of the cell area), %d of them flops" \
    $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $spare_flops]
judge [expr {[llength $loose_flops] == 0}] "flops that are neither chained scan flops nor plain spares: [llength $loose_flops] [lrange $loose_flops 0 4]"
judge [expr {[llength $untied] == 0}] "spare inputs not tied low: [llength $untied] [lrange $untied 0 4]"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
