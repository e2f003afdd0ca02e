# Redstart-DPC functional ECO 2 sign-off configuration
include = "signoff/redstart_dpc_eco2.limits.toml"
design = "eco/design.json"

# The port audit of the timing checks walks some 1,300 ports through 150,000 cells twice, which took
# 65 minutes a pass in run 20
patience = 10

# ECO folder, which a trial can change with -D eco=NAME
[vars]
eco = "eco2"

# The patched RTL's synthesis and its layout
[files]
synth = "build/$eco/synth/redstart_dpc.v"
def = "build/$eco/flow/results/asap7/redstart_dpc/base/6_final.def"
gds = "build/$eco/flow/results/asap7/redstart_dpc/base/6_final.gds"

# The release layout as make rebuilds it (run 28), whose pins and outline ECO 1 kept
[frozen]
start = "build/flow/results/asap7/redstart_dpc/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the patched RTL is laid out anew with the release flow, so its cells, wires and clock tree change, while the pins and the outline stay as the integration has them"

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

# Reset synchronizers: each raw reset enters only the first stage of its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first"]
reason = "core_rst_n is asynchronous at the pin and is synchronized by dpc_reset_sync before any other use"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_first"]
reason = "cfg_rst_n is asynchronous at the pin and is synchronized by dpc_reset_sync before any other use"

# Ports that the interface leaves without effect
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]",
         "snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "snp_addr[5]",
         "dat_fil_dataid[0]", "dat_wbk_dataid[0]", "dat_snp_dataid[0]", "dat_fil_resp", "dat_snp_resp[0]"]
reason = "registers are word-aligned and the protection bits are ignored; a line is 64 bytes and a beat 32, so the address below bit 5 (bit 6 for a snoop) and DataID bit 0 select nothing; fill data is classed by tap and opcode alone, and snoop Resp bit 0 only tells I from SC and UC from SD, which are classed alike"
