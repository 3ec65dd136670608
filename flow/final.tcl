source flow/settings.tcl
set ::clock_tree_built 1

# A layout changed outside the stages, such as a metal-only change, comes
# as a DEF.
if {[info exists ::env(FINAL_DEF)]} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach macro $macros {
        read_lef build/kit/$macro.lef
    }
    read_def $::env(FINAL_DEF)
    set_dont_use $dont_use_cells
    read_constraints
} else {
    open_stage [expr {[info exists ::env(LAST_STAGE)] ? $::env(LAST_STAGE) : "15_fill"}]
}

# final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    $layout_dir/final.v

# routing checks
drt::check_drc -output_file $layout_dir/final_drc.rpt
check_antennas -report_file $layout_dir/final_antennas.rpt

# extracted timing
# Each corner takes the PDK's rules of its own RC corner. The router's
# violations leave shorts and opens, which the layout tool's extraction
# refuses unless the hooks add their option.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre {*}$extraction_options
    write_spef $layout_dir/final_$rc.spef
    read_spef -corner $corner $layout_dir/final_$rc.spef
}
report_corners
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3 > $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $layout_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/final_electrical.rpt
report_design_area
