source flow/settings.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_verilog $::env(CELL_AREA_NETLIST)
link_design tdc_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area at the start of placement, counted as the floorplan does
set cells 0
set registers 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[is_buffer [$master getName]]} {
        incr buffers
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
        incr registers
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# utilization in the base outline
set core_width 2988.6
set core_height 1496.0
set macro_area [expr {12 * 683.1 * 416.54}]
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "cell area %s: %d cells, %d registers, %d buffers left out, %.4f mm2, %.1f%% of the base outline" \
    $::env(CELL_AREA_NETLIST) $cells $registers $buffers [expr {$cell_area / 1e6}] [expr {100.0 * $cell_area / $free_area}]]
