set layout_dir $::env(LAYOUT_DIR)

# Every layer that the block uses is closed over the whole die, and the
# Makefile reopens met5 between the power pins.
read_db $layout_dir/final.odb
write_abstract_lef -bloat_occupied_layers $layout_dir/abstract.lef
