include = ["signoff/ltl_top.limits.toml", "signoff/ltl_top_power.toml"]
design = "designs/ltl_top.json"

# The routed top after its ECO stage (make top-eco)
[vars]
stage = "6_final"
routed = "build/ltl_top/eco/results"
port_views = "build/ltl_port/views"

[files]
synth = "build/ltl_top/results/1_2_yosys.v"
odb = "$routed/$stage.odb"
gds = "$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltl_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ltl_port"
lef = "$port_views/ltl_port.lef"
gds = "build/ltl_port/results/6_final.gds"
lib = { slow = "$port_views/ltl_port_slow.lib", typical = "$port_views/ltl_port_typ.lib", fast = "$port_views/ltl_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "constant_output"
names = [
  "mgo_slot[13]",
  "mgo_slot[14]",
  "mgo_slot[15]",
  "mgo_slot[24]",
  "mgo_slot[25]",
  "mgo_slot[26]",
  "mgo_slot[27]",
  "mgo_slot[28]",
  "mgo_slot[29]",
  "mgo_slot[30]",
  "mgo_slot[31]",
  "mgo_slot[56]",
  "mgo_slot[57]",
  "mgo_slot[58]",
  "mgo_slot[59]",
  "mgo_slot[60]",
  "mgo_slot[61]",
  "mgo_slot[62]",
  "mgo_slot[63]",
  "mgo_slot[64]",
  "mgo_slot[65]",
  "mgo_slot[66]",
  "mgo_slot[67]",
  "mgo_slot[68]",
  "mgo_slot[69]",
  "mgo_slot[70]",
  "mgo_slot[71]",
  "mgo_slot[72]",
  "mgo_slot[73]",
  "mgo_slot[74]",
  "mgo_slot[75]",
  "mgo_slot[76]",
  "mgo_slot[77]",
  "mgo_slot[78]",
  "mgo_slot[79]",
  "mgo_slot[80]",
  "mgo_slot[81]",
  "mgo_slot[82]",
  "mgo_slot[83]",
  "mgo_slot[84]",
  "mgo_slot[85]",
  "mgo_slot[86]",
  "mgo_slot[87]",
  "mgo_slot[88]",
  "mgo_slot[89]",
  "mgo_slot[90]",
  "mgo_slot[91]",
  "mgo_slot[92]",
  "mgo_slot[93]",
  "mgo_slot[94]",
  "mgo_slot[95]",
  "mgo_slot[96]",
  "mgo_slot[97]",
  "mgo_slot[98]",
  "mgo_slot[99]",
  "mgo_slot[100]",
  "mgo_slot[101]",
  "mgo_slot[102]",
  "mgo_slot[103]",
  "mgo_slot[104]",
  "mgo_slot[105]",
  "mgo_slot[106]",
  "mgo_slot[107]",
  "mgo_slot[108]",
  "mgo_slot[109]",
  "mgo_slot[110]",
  "mgo_slot[111]",
  "mgo_slot[112]",
  "mgo_slot[113]",
  "mgo_slot[114]",
  "mgo_slot[115]",
  "mgo_slot[116]",
  "mgo_slot[117]",
  "mgo_slot[118]",
  "mgo_slot[119]",
  "mgo_slot[120]",
  "mgo_slot[121]",
  "mgo_slot[122]",
  "mgo_slot[123]",
  "mgo_slot[124]",
  "mgo_slot[125]",
  "mgo_slot[126]",
  "mgo_slot[127]",
]
reason = "management slots are 128 bits wide and the response format uses only bits 63 to 0, less its reserved fields; bits 63 to 56 carry data bits 31 to 24, which no register uses"

[[allow]]
what = "unread_input"
names = [
  "mgi_slot[12]",
  "mgi_slot[13]",
  "mgi_slot[14]",
  "mgi_slot[15]",
  "mgi_slot[24]",
  "mgi_slot[25]",
  "mgi_slot[26]",
  "mgi_slot[27]",
  "mgi_slot[28]",
  "mgi_slot[29]",
  "mgi_slot[30]",
  "mgi_slot[31]",
  "mgi_slot[64]",
  "mgi_slot[65]",
  "mgi_slot[66]",
  "mgi_slot[67]",
  "mgi_slot[68]",
  "mgi_slot[69]",
  "mgi_slot[70]",
  "mgi_slot[71]",
  "mgi_slot[72]",
  "mgi_slot[73]",
  "mgi_slot[74]",
  "mgi_slot[75]",
  "mgi_slot[76]",
  "mgi_slot[77]",
  "mgi_slot[78]",
  "mgi_slot[79]",
  "mgi_slot[80]",
  "mgi_slot[81]",
  "mgi_slot[82]",
  "mgi_slot[83]",
  "mgi_slot[84]",
  "mgi_slot[85]",
  "mgi_slot[86]",
  "mgi_slot[87]",
  "mgi_slot[88]",
  "mgi_slot[89]",
  "mgi_slot[90]",
  "mgi_slot[91]",
  "mgi_slot[92]",
  "mgi_slot[93]",
  "mgi_slot[94]",
  "mgi_slot[95]",
  "mgi_slot[96]",
  "mgi_slot[97]",
  "mgi_slot[98]",
  "mgi_slot[99]",
  "mgi_slot[100]",
  "mgi_slot[101]",
  "mgi_slot[102]",
  "mgi_slot[103]",
  "mgi_slot[104]",
  "mgi_slot[105]",
  "mgi_slot[106]",
  "mgi_slot[107]",
  "mgi_slot[108]",
  "mgi_slot[109]",
  "mgi_slot[110]",
  "mgi_slot[111]",
  "mgi_slot[112]",
  "mgi_slot[113]",
  "mgi_slot[114]",
  "mgi_slot[115]",
  "mgi_slot[116]",
  "mgi_slot[117]",
  "mgi_slot[118]",
  "mgi_slot[119]",
  "mgi_slot[120]",
  "mgi_slot[121]",
  "mgi_slot[122]",
  "mgi_slot[123]",
  "mgi_slot[124]",
  "mgi_slot[125]",
  "mgi_slot[126]",
  "mgi_slot[127]",
]
reason = "management slots are 128 bits wide and the request format uses only bits 63 to 0, less its reserved fields"
