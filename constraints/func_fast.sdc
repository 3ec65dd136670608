# 125 MHz speed grade: the base's constraints at an 8.0 ns core period
set ::clk_core_period 8.0
source constraints/func.sdc
