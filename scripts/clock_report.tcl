set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/layout/final.def"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# mean insertion delay of clk_core at the registers, in ns
set windows {slow {1.6 2.4} fast {0.6 1.0}}
set corner_lib {slow ss_100C_1v60 fast ff_n40C_1v95}
set corner_rc {slow max fast min}
if {![dict exists $windows $corner]} {
    puts "clock report: no corner '$corner'"
    exit 2
}
lassign [dict get $windows $corner] low high
if {[info exists ::env(CLOCK_WINDOW)]} {
    lassign $::env(CLOCK_WINDOW) low high
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/$sram.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
read_liberty build/kit/$sram.lib
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
# One extraction serves both modes of a corner, so the SPEF is kept beside
# the DEF and read again while it is newer.
set spef [file rootname $def_file]_clock_[dict get $corner_rc $corner].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $def_file]} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
    write_spef $spef
}
read_spef $spef

# insertion of a rising edge, midway between early and late
proc insertion {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend found [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc summary {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    list $count $mean $least $most [expr {$most - $least}]
}

# Clock gates and macros are left out of the statistics, as sign-off leaves
# them out of the mean. The macros' clock pins get a line of their own.
set failed 0
foreach clock {clk_core clk_axi} {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq $::sram} {
            lappend macro_pins $pin
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]] == 0} {
            lappend registers $pin
        }
    }
    lassign [summary [insertion $registers]] count mean least most skew
    puts [format "clock report: %s %s %s: %d registers, insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
        $mode $corner $clock $count $mean $least $most $skew]
    if {[llength $macro_pins]} {
        lassign [summary [insertion $macro_pins]] count macro_mean macro_least macro_most
        puts [format "clock report: %s %s %s: %d macro clock pins, insertion mean %.3f min %.3f max %.3f ns" \
            $mode $corner $clock $count $macro_mean $macro_least $macro_most]
    }
    if {$clock eq "clk_core" && ($mean < $low || $mean > $high)} {
        puts [format "FAIL clock report: %s %s mean insertion of clk_core %.3f ns is outside %.2f to %.2f ns" \
            $mode $corner $mean $low $high]
        set failed 1
    }
}
report_clock_skew -digits 3
exit $failed
