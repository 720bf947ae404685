include = "signoff/willemite_cls.limits.toml"
design = "designs/willemite_cls_1_2.json"
patience = 3

related_clocks = [["core_clk", "axil_clk"]]

# Release 1.2's port gates on the reset pin carry one setup exception in the
# func constraints. CI's early run on release 1.0's placement, which has no
# such gates, sets this to 0.
[vars]
pin_reset_gates = "1"

[files]
synth = "build/eco3/synth/willemite_cls.v"
def = "build/final/willemite_cls.def"
gds = "build/final/willemite_cls.gds"

# Release 1.2 is a functional ECO of release 1.1's routed layout, which the
# flow rebuilds and checks against its checksums as the start. Chip
# integration takes 1.2 in place of 1.1, so ports, pin shapes, pin order,
# outline, placement and clock tree stay, apart from the cells named here.
# The synthesized netlist above is release 1.0's with the same patch.
[frozen]
start = "build/release11/willemite_cls.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["reset_bypass_0", "reset_bypass_1", "reset_bypass_2", "reset_bypass_3", "axil_clk_delay10459"]
reason = "reset_bypass_0 to reset_bypass_3 fed the reset bypass inputs of the stream and result port gates, which the ECO ties to their reset-high value, so they drive nothing and are removed; axil_clk_delay10459, the first delay buffer at the root of the axil_clk tree, goes from SLVT to LVT in its footprint and wires, which takes the axil_clk lead on the mean core_clk arrival from 19.6 to 16.7 ps at SS and from 16.6 to 15.7 ps at FF in the ECO stage's reading"

[platform]
lef = ["build/platform/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIN_RESET_GATES = "$pin_reset_gates" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Each SRAM counts at least 3 mW in the IR run: macro_mw adds to a master the
# difference between 3 mW and the lowest Liberty power of its instances in the
# workload. The whole run of commit 43f664a (power/instances.tsv) gave 3.089 mW
# for the lowest fakeram7_64x256, 3.101 mW for fakeram7_256x32 and 3.091 mW for
# fakeram_256x64, all above 3 mW already, so nothing is added, and macro_mw
# (which takes only a power above zero) is left out.
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

# Ports that the specification's budgets leave out. The resets are asserted and
# released by the chip's reset controller 100 to 200 ps after a rising axil_clk
# edge; the scan ports carry the stream's budgets in func, where they are held
# idle; in shift the tester gives every port a quarter of the 10 ns period.
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.1, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Neighbouring blocks: an LVT BUFx2 drives every input and each output sees
# a neighbour's pin and about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The slave answers only OKAY and SLVERR, so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, as the interface description's port table says"

# Registers are 32 bits wide and word aligned, so the byte address bits are ignored.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits 1:0 select a byte inside a 32-bit register and are ignored, as the interface description's port table says"
