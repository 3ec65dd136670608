include = "signoff/tdc_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tdc_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
to = ["u_axi.u_core_sync.first_stage"]
modes = ["func"]
reason = "the core's reset state reaches the AXI slave as a level through a tdc_sync, so its ready outputs change only at clk_axi edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_axi_n"]
to = ["u_regfile.u_axi_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset state reaches the register file as a level through a tdc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the AXI reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.request_addr", "u_axi.request_write", "u_axi.request_wdata", "u_axi.request_wstrb"]
reason = "held while the request is high; the register file takes them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_error"]
reason = "held while the acknowledge is high; the slave takes them only after its synchronized acknowledge rises"
