include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"
# The top's layout holds eight lanes, so its extraction, rule deck and
# simulations take several times the lane's; the tools' time-outs are
# multiplied by this.
patience = 3

# the routed top after the hold round of its ECO stage ("base" for the
# flow's own result), on the lane's timed views; CI's early run points
# both at the placed levels with -D
[vars]
top_home = "build/vpu_top_route"
# the lane's timing views with its clock propagated, so that each arc counts
# the lane's own tree, with its LEF and GDS (make lane-route-views); CI's
# early run names the placed lane's
lane_timed = "build/vpu_lane_route/views_timed"
top_stage = "eco_hold"

[files]
synth = "$top_home/results/asap7/vpu_top/base/1_2_yosys.v"
odb = "$top_home/results/asap7/vpu_top/$top_stage/6_final.odb"
gds = "$top_home/results/asap7/vpu_top/$top_stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vpu_top.func.sdc", "flow/sdc/vpu_top.slew.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vpu_top.shift.sdc", "flow/sdc/vpu_top.slew.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "vpu_lane"
lef = "$lane_timed/vpu_lane.lef"
gds = "$lane_timed/vpu_lane.gds"
lib = { slow = "$lane_timed/vpu_lane_WC.lib", typical = "$lane_timed/vpu_lane_TC.lib", fast = "$lane_timed/vpu_lane_BC.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken through a two-flop synchronizer on clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[extra_bench]]
top = "vpu_dpu_tb"
files = ["model/vpu_arith_pkg.sv", "tb/vpu_dpu_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=directed", "+test=random +seed=1", "+test=gaps +seed=2"]

# inputs that the interface defines as unused
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the AXI4-Lite port decodes address bits 11:2 only, since every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register takes write data above bit 3: CONTROL keeps bit 0, FLAGS clears bits 3:0, and a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "CONTROL honours axi_wstrb[0] only, and the other registers act on a write whatever its strobes"

[[allow]]
what = "unread_input"
names = ["op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]"]
reason = "operation bits 63:28 are ignored by every operation's encoding"

# integration views, written by make views
[[rebuilt]]
committed = "views/vpu_top/vpu_top.lef"
built = "build/views/vpu_top/vpu_top.lef"

[[rebuilt]]
committed = "views/vpu_top/vpu_top_*.lib"
built = "build/views/vpu_top/vpu_top_*.lib"
