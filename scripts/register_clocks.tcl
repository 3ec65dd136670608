# Which registers run on the free clock and which behind a clock gate.
# Each register's clock pin is traced back through buffers and inverters
# until a clock gate or the clock's root. Writes one line per register:
# instance, cell, and "free" or "gated:GATE".
#
#   REGISTER_DEF=build/layout/final.def REGISTER_OUT=build/layout/register_clocks.tsv \
#       openroad -exit scripts/register_clocks.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_def $::env(REGISTER_DEF)

set out [open $::env(REGISTER_OUT) w]
set counts {free 0 gated 0}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_property [get_lib_cells -of_objects $cell] name]
    if {$lib_cell in $macros || [string match *dlclkp* $lib_cell]} {
        continue
    }
    set kind free
    set at $pin
    for {set step 0} {$step < 40} {incr step} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $driver_cell] name]]} {
            set kind "gated:[string map {\\ ""} [get_full_name $driver_cell]]"
            break
        }
        set at [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]
        if {$at eq ""} {
            break
        }
    }
    puts $out "[string map {\\ ""} [get_full_name $cell]]\t$lib_cell\t$kind"
    dict incr counts [lindex [split $kind :] 0]
}
close $out
puts "register clocks: [dict get $counts free] registers on the free clock, [dict get $counts gated] behind a clock gate"
