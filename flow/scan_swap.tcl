source flow/settings.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# plain flops to scan flops
# Each flop is rebuilt on its scan twin under its own name, so registers
# still pair by name with the netlist. Scan data stays open until the
# chains are stitched after global placement. The twin joins the flop's
# region group, which the new instance would otherwise lose.
set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$master eq "NULL"} {
        error "scan swap: no scan flop for [[$inst getMaster] getName]"
    }
    set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $scan_flop
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
}
puts "scan swap: [llength $flops] flops"

save_stage 2_scan_swap
