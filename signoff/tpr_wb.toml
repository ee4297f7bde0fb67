include = "signoff/tpr_wb.limits.toml"
design = "design_wb.json"

[vars]
build = "build/tpr_wb"
base_odb = "build/tpr/final/tpr.odb"

[files]
synth = "$build/synth/tpr.synth.v"
odb = "$build/final/tpr.odb"
gds = "$build/final/tpr.gds"

# The revision drops into the base's slot, so its ports, pin shapes and outline must match the base's
# final database. Macros and cells may move.
[frozen]
start = "$base_odb"
keep = ["ports", "pins", "outline"]

# The same feed points as the base revision, on the same M9 straps of the same outline.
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
what = "constant_output"
names = ["s_axil_rresp", "s_axil_bresp[0]"]
reason = "every AXI4-Lite read response is OKAY, and a write answers OKAY or SLVERR (a refused WEIGHT write), both with BRESP[0] low"
