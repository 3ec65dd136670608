include = ["signoff/tdc_top_deadtime.limits.toml", "signoff/tdc_top_deadtime.faults.toml"]
design = "eco/deadtime_design.json"
name = "tdc_top_deadtime"

[files]
synth = "build/deadtime/synth/tdc_top.v"
def = "build/deadtime/layout/final.def"
gds = "build/deadtime/layout/final.gds"

# A change of all layers on the metal revision's routed layout: the start
# cells, ports, pins, outline and clock tree stay, and new cells go into
# free sites.
[frozen]
start = "build/metal/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clock_leaf_*", "eco_clock_trunk_*", "eco_clock_parent_*", "lanes[*].u_lane.windows[0].u_window.*", "groups[*].u_group.channels[*].u_dead.*", "groups[*].u_group.dead_word*", "groups[*].u_group.dead_read*", "u_regfile.dead_cycles*"]
reason = "the window counters, the DEAD_COUNT counters with their read registers and the DEAD_TIME register are the flops that the change adds, on leaf buffers of their own: copies of a leaf buffer of the ungated clk_core on that buffer's input net, or on a copy of its driver where that net feeds a clock gate, and, for counters far from any such leaf, buffers among their flops on a trunk buffer beside the leaf"

# cells added and nets rerouted are recorded; no start cell moves
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["groups[*].u_group.u_*_ram.u_macro/addr0[*]", "groups[*].u_group.u_*_ram.u_macro/addr1[*]", "groups[*].u_group.u_*_ram.u_macro/wmask0[*]"]
reason = "the SRAM view limits slew on its address and mask pins to 0.04 ns, which no cell of the library can drive over the macro's pin capacitance; these pins are held to the SDC's limit"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the two low address bits are ignored, and no writable field lies in bits 31:16, so their data and strobes are never read"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.request", "u_regfile.ack"]
reason = "request and acknowledge levels of the register handshake, each through a tdc_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_axi.u_core_pin_sync.first_stage"]
modes = ["func"]
reason = "the AXI slave sees rst_core_n as a level through a tdc_sync_no_reset, which rst_axi_n does not reset, and stops taking accesses before it puts the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
to = ["u_axi.u_core_state_sync.first_stage"]
modes = ["func"]
reason = "the core's own reset reaches the AXI slave as a level through a tdc_sync, so the slave takes accesses again only after the core has left reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_link_sync.first_stage"]
modes = ["func"]
reason = "the readout link sees rst_core_n as a level through a tdc_sync_no_reset on clk_core, which stops new beats from loading, with a held beat kept, before the core's reset asserts from the clk_axi side; the output registers clear at the second clk_core edge after the core enters reset, through core_up in the merger"

[[crossing]]
scheme = "synchroniser"
from = ["rst_axi_n"]
to = ["u_regfile.u_axi_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset state reaches the register file as a level through a tdc_sync"

[[crossing]]
scheme = "reset"
from = ["u_axi.core_release"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the slave's core_release flop on clk_axi asserts the core reset asynchronously, and the core's reset synchronizer releases it on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_axi.core_release", "u_axi.release_delay"]
modes = ["func"]
reason = "rst_core_n high sets the slave's hold on the core at once, so that the core leaves reset through its own synchronizer; the set releases while both flops already hold 1, since the pin's synchronizer still reads high, and test mode gates it off"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the AXI reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.request_addr", "u_axi.request_write", "u_axi.request_wdata", "u_axi.request_wstrb"]
reason = "held while the request is high, and by rst_axi_n too, since they have no reset; the register file takes them only after its synchronized request rises, and loads happen only with a new request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_error"]
reason = "held while the acknowledge is high; the slave takes them only after its synchronized acknowledge rises"

# the kit's metal density rules on the final GDS too
[decks]
density = true

# feed points: strap ends at the die edges of final.def, written by scripts/feed_points.py
[power]
sources.VDD = [["met4", 65.320, 0.000], ["met4", 120.520, 0.000], ["met4", 175.720, 0.000], ["met4", 230.920, 0.000], ["met4", 286.120, 0.000], ["met4", 341.320, 0.000], ["met4", 396.520, 0.000], ["met4", 451.720, 0.000], ["met4", 506.920, 0.000], ["met4", 562.120, 0.000], ["met4", 617.320, 0.000], ["met4", 672.520, 0.000], ["met4", 727.720, 0.000], ["met4", 782.920, 0.000], ["met4", 838.120, 0.000], ["met4", 893.320, 0.000], ["met4", 948.520, 0.000], ["met4", 1003.720, 0.000], ["met4", 1058.920, 0.000], ["met4", 1114.120, 0.000], ["met4", 1169.320, 0.000], ["met4", 1224.520, 0.000], ["met4", 1279.720, 0.000], ["met4", 1334.920, 0.000], ["met4", 1390.120, 0.000], ["met4", 1445.320, 0.000], ["met4", 1500.520, 0.000], ["met4", 1555.720, 0.000], ["met4", 1610.920, 0.000], ["met4", 1666.120, 0.000], ["met4", 1721.320, 0.000], ["met4", 1776.520, 0.000], ["met4", 1831.720, 0.000], ["met4", 1886.920, 0.000], ["met4", 1942.120, 0.000], ["met4", 1997.320, 0.000], ["met4", 2052.520, 0.000], ["met4", 2107.720, 0.000], ["met4", 2162.920, 0.000], ["met4", 2218.120, 0.000], ["met4", 2273.320, 0.000], ["met4", 2328.520, 0.000], ["met4", 2383.720, 0.000], ["met4", 2438.920, 0.000], ["met4", 2494.120, 0.000], ["met4", 2549.320, 0.000], ["met4", 2604.520, 0.000], ["met4", 2659.720, 0.000], ["met4", 2714.920, 0.000], ["met4", 2770.120, 0.000], ["met4", 2825.320, 0.000], ["met4", 2880.520, 0.000], ["met4", 2935.720, 0.000], ["met4", 2990.920, 0.000], ["met4", 3046.120, 0.000], ["met4", 3101.320, 0.000], ["met4", 3156.520, 0.000], ["met5", 0.000, 65.280], ["met5", 0.000, 119.680], ["met5", 0.000, 174.080], ["met5", 0.000, 228.480], ["met5", 0.000, 282.880], ["met5", 0.000, 337.280], ["met5", 0.000, 391.680], ["met5", 0.000, 446.080], ["met5", 0.000, 500.480], ["met5", 0.000, 554.880], ["met5", 0.000, 609.280], ["met5", 0.000, 663.680], ["met5", 0.000, 718.080], ["met5", 0.000, 772.480], ["met5", 0.000, 826.880], ["met5", 0.000, 881.280], ["met5", 0.000, 935.680], ["met5", 0.000, 990.080], ["met5", 0.000, 1044.480], ["met5", 0.000, 1098.880], ["met5", 0.000, 1153.280], ["met5", 0.000, 1207.680], ["met5", 0.000, 1262.080], ["met5", 0.000, 1316.480], ["met5", 0.000, 1370.880], ["met5", 0.000, 1425.280], ["met5", 0.000, 1479.680], ["met5", 0.000, 1534.080], ["met5", 0.000, 1588.480], ["met5", 3197.920, 65.280], ["met5", 3197.920, 119.680], ["met5", 3197.920, 174.080], ["met5", 3197.920, 228.480], ["met5", 3197.920, 282.880], ["met5", 3197.920, 337.280], ["met5", 3197.920, 391.680], ["met5", 3197.920, 446.080], ["met5", 3197.920, 500.480], ["met5", 3197.920, 554.880], ["met5", 3197.920, 609.280], ["met5", 3197.920, 663.680], ["met5", 3197.920, 718.080], ["met5", 3197.920, 772.480], ["met5", 3197.920, 826.880], ["met5", 3197.920, 881.280], ["met5", 3197.920, 935.680], ["met5", 3197.920, 990.080], ["met5", 3197.920, 1044.480], ["met5", 3197.920, 1098.880], ["met5", 3197.920, 1153.280], ["met5", 3197.920, 1207.680], ["met5", 3197.920, 1262.080], ["met5", 3197.920, 1316.480], ["met5", 3197.920, 1370.880], ["met5", 3197.920, 1425.280], ["met5", 3197.920, 1479.680], ["met5", 3197.920, 1534.080], ["met5", 3197.920, 1588.480]]
sources.VSS = [["met4", 37.720, 0.000], ["met4", 92.920, 0.000], ["met4", 148.120, 0.000], ["met4", 203.320, 0.000], ["met4", 258.520, 0.000], ["met4", 313.720, 0.000], ["met4", 368.920, 0.000], ["met4", 424.120, 0.000], ["met4", 479.320, 0.000], ["met4", 534.520, 0.000], ["met4", 589.720, 0.000], ["met4", 644.920, 0.000], ["met4", 700.120, 0.000], ["met4", 755.320, 0.000], ["met4", 810.520, 0.000], ["met4", 865.720, 0.000], ["met4", 920.920, 0.000], ["met4", 976.120, 0.000], ["met4", 1031.320, 0.000], ["met4", 1086.520, 0.000], ["met4", 1141.720, 0.000], ["met4", 1196.920, 0.000], ["met4", 1252.120, 0.000], ["met4", 1307.320, 0.000], ["met4", 1362.520, 0.000], ["met4", 1417.720, 0.000], ["met4", 1472.920, 0.000], ["met4", 1528.120, 0.000], ["met4", 1583.320, 0.000], ["met4", 1638.520, 0.000], ["met4", 1693.720, 0.000], ["met4", 1748.920, 0.000], ["met4", 1804.120, 0.000], ["met4", 1859.320, 0.000], ["met4", 1914.520, 0.000], ["met4", 1969.720, 0.000], ["met4", 2024.920, 0.000], ["met4", 2080.120, 0.000], ["met4", 2135.320, 0.000], ["met4", 2190.520, 0.000], ["met4", 2245.720, 0.000], ["met4", 2300.920, 0.000], ["met4", 2356.120, 0.000], ["met4", 2411.320, 0.000], ["met4", 2466.520, 0.000], ["met4", 2521.720, 0.000], ["met4", 2576.920, 0.000], ["met4", 2632.120, 0.000], ["met4", 2687.320, 0.000], ["met4", 2742.520, 0.000], ["met4", 2797.720, 0.000], ["met4", 2852.920, 0.000], ["met4", 2908.120, 0.000], ["met4", 2963.320, 0.000], ["met4", 3018.520, 0.000], ["met4", 3073.720, 0.000], ["met4", 3128.920, 0.000], ["met4", 3184.120, 0.000], ["met5", 0.000, 38.080], ["met5", 0.000, 92.480], ["met5", 0.000, 146.880], ["met5", 0.000, 201.280], ["met5", 0.000, 255.680], ["met5", 0.000, 310.080], ["met5", 0.000, 364.480], ["met5", 0.000, 418.880], ["met5", 0.000, 473.280], ["met5", 0.000, 527.680], ["met5", 0.000, 582.080], ["met5", 0.000, 636.480], ["met5", 0.000, 690.880], ["met5", 0.000, 745.280], ["met5", 0.000, 799.680], ["met5", 0.000, 854.080], ["met5", 0.000, 908.480], ["met5", 0.000, 962.880], ["met5", 0.000, 1017.280], ["met5", 0.000, 1071.680], ["met5", 0.000, 1126.080], ["met5", 0.000, 1180.480], ["met5", 0.000, 1234.880], ["met5", 0.000, 1289.280], ["met5", 0.000, 1343.680], ["met5", 0.000, 1398.080], ["met5", 0.000, 1452.480], ["met5", 0.000, 1506.880], ["met5", 0.000, 1561.280], ["met5", 0.000, 1615.680], ["met5", 3197.920, 38.080], ["met5", 3197.920, 92.480], ["met5", 3197.920, 146.880], ["met5", 3197.920, 201.280], ["met5", 3197.920, 255.680], ["met5", 3197.920, 310.080], ["met5", 3197.920, 364.480], ["met5", 3197.920, 418.880], ["met5", 3197.920, 473.280], ["met5", 3197.920, 527.680], ["met5", 3197.920, 582.080], ["met5", 3197.920, 636.480], ["met5", 3197.920, 690.880], ["met5", 3197.920, 745.280], ["met5", 3197.920, 799.680], ["met5", 3197.920, 854.080], ["met5", 3197.920, 908.480], ["met5", 3197.920, 962.880], ["met5", 3197.920, 1017.280], ["met5", 3197.920, 1071.680], ["met5", 3197.920, 1126.080], ["met5", 3197.920, 1180.480], ["met5", 3197.920, 1234.880], ["met5", 3197.920, 1289.280], ["met5", 3197.920, 1343.680], ["met5", 3197.920, 1398.080], ["met5", 3197.920, 1452.480], ["met5", 3197.920, 1506.880], ["met5", 3197.920, 1561.280], ["met5", 3197.920, 1615.680]]
