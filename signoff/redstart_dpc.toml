# Redstart-DPC sign-off configuration
include = "signoff/redstart_dpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/redstart_dpc.v"
def = "build/flow/results/asap7/redstart_dpc/base/6_final.def"
gds = "build/flow/results/asap7/redstart_dpc/base/6_final.gds"

# Reduced stack: the kit without M8, M9 and their vias, written by scripts/make_stack.tcl
[platform]
lef = ["build/stack/asap7/lef/asap7_tech_1x_201209.lef",
       "build/stack/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/stack/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/stack/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/stack/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/stack/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/stack/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/redstart_dpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redstart_dpc.shift.sdc"]

# Scan ports in the functional mode, which the specification leaves free: they keep the share of the
# period that shift mode gives them
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.213]
output_ns = [0.0, 0.213]

# Scan flops are swapped in after synthesis and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains are made in layout; scan_out is tied low in the RTL"
