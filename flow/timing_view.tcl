set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
set layout_dir $::env(LAYOUT_DIR)
set views_dir $layout_dir/views
set corner $::env(VIEW_CORNER)

# one corner per session
# With several corners loaded, the fast model takes the slow corner's clock
# to output and hides hold misses at the top, so each view runs alone.
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $corner_rc $corner]} {
    puts "timing view: no corner '$corner'"
    exit 2
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_db $layout_dir/final.odb

# constraints
# The copy of the func SDC has no driving cell, which the model would
# otherwise add to every arc from an input.
set ::clock_tree_built 1
read_sdc $layout_dir/model_func.sdc
set extraction_options {}
if {[file exists tools/layout_hooks.tcl]} {
    source tools/layout_hooks.tcl
}

# parasitics
set spef $views_dir/tdc_top_$corner.spef
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre \
    {*}$extraction_options
write_spef $spef
read_spef $spef

puts [format "timing view %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name tdc_top_$corner -cell_name tdc_top $views_dir/tdc_top_$corner.lib
