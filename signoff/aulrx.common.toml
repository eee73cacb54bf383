# What the release 1.0 configuration and the release 1.1 ECO configuration
# share: the platform, supply feed points, macros, modes, scan, crossings and
# structure allowances.

# The whole run at 150,000 cells takes several times the default time-outs.
patience = 4

# The two clocks come from one divider in functional mode and from one tester clock in shift mode.
related_clocks = [["clk", "axi_clk"]]

[platform]
lef = [
  "build/platform/lef/asap7_tech_1x_201209.lef",
  "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# POWER
# Feed points at the bumps over the M7 straps, written by scripts/feed_points.tcl
# (make feed-points) from the power grid and pasted here.
[power]
sources.VDD = [["M7", 19.980, 20.000], ["M7", 19.980, 60.000], ["M7", 19.980, 100.000], ["M7", 19.980, 140.000], ["M7", 19.980, 180.000], ["M7", 19.980, 203.410], ["M7", 58.860, 20.000], ["M7", 58.860, 60.000], ["M7", 58.860, 100.000], ["M7", 58.860, 140.000], ["M7", 58.860, 180.000], ["M7", 58.860, 203.410], ["M7", 97.740, 20.000], ["M7", 97.740, 60.000], ["M7", 97.740, 100.000], ["M7", 97.740, 140.000], ["M7", 97.740, 180.000], ["M7", 97.740, 203.410], ["M7", 143.100, 20.000], ["M7", 143.100, 60.000], ["M7", 143.100, 100.000], ["M7", 143.100, 140.000], ["M7", 143.100, 180.000], ["M7", 143.100, 203.410], ["M7", 181.980, 20.000], ["M7", 181.980, 60.000], ["M7", 181.980, 100.000], ["M7", 181.980, 140.000], ["M7", 181.980, 180.000], ["M7", 181.980, 203.410], ["M7", 220.860, 20.000], ["M7", 220.860, 60.000], ["M7", 220.860, 100.000], ["M7", 220.860, 140.000], ["M7", 220.860, 180.000], ["M7", 220.860, 203.410], ["M7", 259.740, 20.000], ["M7", 259.740, 60.000], ["M7", 259.740, 100.000], ["M7", 259.740, 140.000], ["M7", 259.740, 180.000], ["M7", 259.740, 203.410]]
sources.VSS = [["M7", 23.220, 20.000], ["M7", 23.220, 60.000], ["M7", 23.220, 100.000], ["M7", 23.220, 140.000], ["M7", 23.220, 180.000], ["M7", 23.220, 203.410], ["M7", 62.100, 20.000], ["M7", 62.100, 60.000], ["M7", 62.100, 100.000], ["M7", 62.100, 140.000], ["M7", 62.100, 180.000], ["M7", 62.100, 203.410], ["M7", 100.980, 20.000], ["M7", 100.980, 60.000], ["M7", 100.980, 100.000], ["M7", 100.980, 140.000], ["M7", 100.980, 180.000], ["M7", 100.980, 203.410], ["M7", 139.860, 20.000], ["M7", 139.860, 60.000], ["M7", 139.860, 100.000], ["M7", 139.860, 140.000], ["M7", 139.860, 180.000], ["M7", 139.860, 203.410], ["M7", 178.740, 20.000], ["M7", 178.740, 60.000], ["M7", 178.740, 100.000], ["M7", 178.740, 140.000], ["M7", 178.740, 180.000], ["M7", 178.740, 203.410], ["M7", 217.620, 20.000], ["M7", 217.620, 60.000], ["M7", 217.620, 100.000], ["M7", 217.620, 140.000], ["M7", 217.620, 180.000], ["M7", 217.620, 203.410], ["M7", 262.980, 20.000], ["M7", 262.980, 60.000], ["M7", 262.980, 100.000], ["M7", 262.980, 140.000], ["M7", 262.980, 180.000], ["M7", 262.980, 203.410], ["M7", 282.420, 20.000], ["M7", 282.420, 60.000], ["M7", 282.420, 100.000], ["M7", 282.420, 140.000], ["M7", 282.420, 180.000], ["M7", 282.420, 203.410]]

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
lib = "build/platform/lib/NLDM/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "build/platform/lef/fakeram_256x128.lef"
lib = "build/platform/lib/NLDM/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the synthesized netlist has none"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through the two-flop reset_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift mode sees the same two-flop chains"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register of the register map has a writable bit in positions 20 to 23 or 28 to 31"
