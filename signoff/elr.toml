include = "signoff/elr.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_ctrl"]]

# the layout under judgement: eco, the last stage, or final, the routed layout before it
[vars]
layout = "eco"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/elr/synth.v"
def = "build/elr/$layout.def"
gds = "build/elr/$layout.gds"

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

# hand-off views committed beside the build, from make views
[[rebuilt]]
committed = "views/elr.lef"
built = "build/elr/views/elr.lef"

[[rebuilt]]
committed = "views/elr_ss.lib"
built = "build/elr/views/elr_ss.lib"

[[rebuilt]]
committed = "views/elr_ff.lib"
built = "build/elr/views/elr_ff.lib"
