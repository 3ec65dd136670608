source flow/settings.tcl
open_stage 7_repair

# band cap
# The legalizer takes a partial blockage for a full one, so the band's
# density cap is dropped here, once global placement has kept to it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
