include = "signoff/elr.limits.toml"
name = "elr_eco1"
design = "build/elr_eco1/design.json"
related_clocks = [["clk_core", "clk_ctrl"]]

# the layout under judgement: eco1, the metal-only change on release 1.1's layout
[vars]
layout = "eco1"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the patched RTL, resynthesized, is the reference of the changed netlist
[files]
synth = "build/elr_eco1/synth.v"
def = "build/elr_eco1/$layout.def"
gds = "build/elr_eco1/$layout.gds"

# release 1.1 as signed off; only signal wiring on M1 to M7 and the spare cells' connections may change
[frozen]
start = "build/elr/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change on release 1.1's masks: every cell, fill and tap stays where it is, the pins and outline stay as integrated, and the supply mesh on M8 and M9 with its vias to M7 is not rerouted"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are 16-byte aligned bursts of at most 16 beats"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[128]", "desc_data[129]", "desc_data[130]", "desc_data[131]", "desc_data[132]", "desc_data[133]", "desc_data[134]", "desc_data[135]", "desc_data[136]", "desc_data[137]", "desc_data[138]", "desc_data[139]", "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]", "desc_data[144]", "desc_data[145]", "desc_data[146]", "desc_data[147]", "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]"]
reason = "descriptor bits 159:112 are reserved and ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the register file grants every access, whatever its protection attributes"

# hand-off views of release 1.2: the abstract is release 1.1's, the timing models are its own
[[rebuilt]]
committed = "views/elr.lef"
built = "build/elr_eco1/views/elr.lef"

[[rebuilt]]
committed = "views/elr_eco1_ss.lib"
built = "build/elr_eco1/views/elr_ss.lib"

[[rebuilt]]
committed = "views/elr_eco1_ff.lib"
built = "build/elr_eco1/views/elr_ff.lib"

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
