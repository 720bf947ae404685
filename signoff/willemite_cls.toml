include = "signoff/willemite_cls.limits.toml"
design = "designs/willemite_cls_1_3.json"
patience = 3

related_clocks = [["core_clk", "axil_clk"]]

# The port gates on the reset pin, which releases 1.2 and 1.3 carry, come with
# one setup exception in the func constraints. CI's early run on release
# 1.0's placement, which has no such gates, sets this to 0.
[vars]
pin_reset_gates = "1"

[files]
synth = "build/r13/synth/willemite_cls.v"
def = "build/r13/final/willemite_cls.def"
gds = "build/r13/final/willemite_cls.gds"

# Release 1.3 is a new layout of the RTL with the SRAM clock gates on release
# 1.2's outline, pins and grid. The flow rebuilds releases 1.0 to 1.2 and
# checks their checksums, and chip integration takes 1.3 in place of 1.2, so
# ports, pin shapes, pin order and outline stay.
[frozen]
start = "build/final/willemite_cls.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 in the chip without a change to the block's boundary"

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

# Each SRAM counts at least 3 mW in the IR run. With its clock gated, an
# SRAM draws its Liberty power only in the cycles that enable it, so macro_mw
# adds to every instance of a master 3.1 mW less the lowest of its instances
# in the power window, which leaves 0.1 mW of margin. Run w13-window
# (power/instances.tsv) gave 1.612 mW for the lowest fakeram7_64x256 (an
# interval SRAM), 1.388 mW for fakeram7_256x32 and 3.094 mW for
# fakeram_256x64.
[power]
workload = "test=workload"
# power window, written by scripts/power_window.py from the traffic trace:
# packets 198 to 1198 of the workload, core_clk cycles 5711 to 7711 after
# the reset's release at 0.909 ns a cycle
from_ns = 5202.662
to_ns = 7020.662
macro_mw.fakeram7_64x256 = 1.49
macro_mw.fakeram7_256x32 = 1.72
macro_mw.fakeram_256x64 = 0.01

# The power goal is judged with each SRAM at its own Liberty power, sign-off's
# power_mw less each master's allowance above times its instances (nine, one
# and one), and set at 81% of release 1.2's power_mw in the same window,
# 55.659 mW in run w12-window.
[[goal]]
figure = "sram_own_power_mw"
value = "power_mw - 9 * 1.49 - 1 * 1.72 - 1 * 0.01"
max = 45.08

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
