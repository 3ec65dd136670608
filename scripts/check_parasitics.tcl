set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set failures 0

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_verilog $views_dir/tdc_top.v
link_design tdc_top

read_sdc $views_dir/tdc_top_$mode.sdc
read_spef $views_dir/tdc_top_$corner.spef

# nets without parasitics
# Drivers that reach no load (unused SRAM read ports, spare outputs of tie
# cells and dummy clock loads) have no wire and are listed as unannotated
# too, so they are counted apart.
set report_file [file dirname $views_dir]/annotation_${corner}_$mode.rpt
report_parasitic_annotation -report_unannotated > $report_file
set channel [open $report_file]
set report [read $channel]
close $channel
set floating 0
set missing {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL}} {
        incr floating
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr floating
    } else {
        lappend missing [get_full_name $net]
    }
}
regexp {Found (\d+) partially unannotated} $report -> partial
puts [format "parasitics %s %s: %d nets, %d unannotated, %d partially, %d drivers without a load" $corner $mode \
    [llength [get_nets -hierarchical *]] [llength $missing] $partial $floating]
foreach net [lrange $missing 0 9] {
    puts "FAIL no parasitics on $net"
}
if {[llength $missing] || $partial} {
    incr failures
}

puts [format "parasitics %s %s: setup %.3f ns, hold %.3f ns" $corner $mode [worst_slack -max] [worst_slack -min]]

puts "parasitics $corner $mode: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
