set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]

set def_file $::env(TIMING_DEF)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set sdc_file $::env(TIMING_SDC)
set out_prefix $::env(TIMING_OUT)
set corner_lib {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95}
set corner_rc {slow max typ nom fast min}
if {![dict exists $corner_lib $corner]} {
    puts "grade timing: no corner '$corner'"
    exit 2
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# TIMING_SPEF names an extraction made elsewhere, such as sign-off's;
# otherwise the layout is extracted here at the corner's rules.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
    write_spef ${out_prefix}.spef
    read_spef ${out_prefix}.spef
}

puts [format "grade timing %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# failing endpoints, one path each
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > ${out_prefix}_setup.json
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > ${out_prefix}_hold.json
