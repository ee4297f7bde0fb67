include = "signoff/tpr.limits.toml"
design = "design.json"

[vars]
build = "build/tpr"

[files]
synth = "$build/synth/tpr.synth.v"
odb = "$build/final/tpr.odb"
gds = "$build/final/tpr.gds"

# The top's bump array over the block is not fixed yet, so each rail is fed at points 54 um apart on its
# own M9 straps, the VSS points about half a pitch west of the VDD points, with a column of each over the
# east band's macros. Feeding along whole straps would hide the straps' own drop.
[power]
sources.VDD = [["M9", 49.36, 27.0], ["M9", 103.36, 27.0], ["M9", 157.36, 27.0], ["M9", 49.36, 81.0], ["M9", 103.36, 81.0], ["M9", 157.36, 81.0], ["M9", 49.36, 135.0], ["M9", 103.36, 135.0], ["M9", 157.36, 135.0], ["M9", 49.36, 189.0], ["M9", 103.36, 189.0], ["M9", 157.36, 189.0]]
sources.VSS = [["M9", 24.56, 27.0], ["M9", 78.56, 27.0], ["M9", 132.56, 27.0], ["M9", 24.56, 81.0], ["M9", 78.56, 81.0], ["M9", 132.56, 81.0], ["M9", 24.56, 135.0], ["M9", 78.56, 135.0], ["M9", 132.56, 135.0], ["M9", 24.56, 189.0], ["M9", 78.56, 189.0], ["M9", 132.56, 189.0]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout, after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "AWPROT and ARPROT are ignored by the AXI4-Lite slave"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register of the base revision is wider than 16 bits"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response of the base revision is OKAY"
