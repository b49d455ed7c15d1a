include = "signoff/ndpsync.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# a fifth of the shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# irq belongs to the register interface
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.700]

# a fifth of the period of the chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.142]
output_ns = [0.0, 0.142]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers sit at word addresses, so the two byte-offset bits of each address are not decoded"

[files]
synth = "build/flow/synth/ndpsync.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and enters only the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, and the tester holds both resets still while it shifts"

# placed cells, taps, fill and macros aside: about 10% over the synthesized netlist of release 1.1 (90,816),
# rounded to 100,000, plus the 1,274 spare cells (91 clusters of 14, ties included) and the 16 ties of the
# metal revision (the specification's sizing section)
[[goal]]
figure = "placed_cells"
max = 101290
