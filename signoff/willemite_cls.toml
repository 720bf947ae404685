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
def = "build/r15/final/willemite_cls.def"
gds = "build/r15/final/willemite_cls.gds"

# Release 1.5 is a metal-only ECO of release 1.3's routed layout, which the
# flow rebuilds and checks by checksum before the ECO reads a copy of it.
# The ECO lays new M6 ties and routes the nets in their way again, and its
# clock trims move the buffers below to another threshold in place, so
# placement and logic are kept with those buffers excepted, in place of the
# base layers.
[frozen]
start = "build/r15/release13/willemite_cls.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "clock_tree", "placement", "logic"]
# the ECO's trim cells, as its stage writes them to trim_cells.txt
except = ["clkbuf_5_0_0_core_clk", "clkbuf_5_1_0_core_clk", "clkbuf_5_2_0_core_clk", "clkbuf_5_3_0_core_clk", "clkbuf_5_4_0_core_clk", "clkbuf_5_5_0_core_clk", "clkbuf_5_6_0_core_clk", "clkbuf_5_7_0_core_clk", "clkbuf_5_8_0_core_clk", "clkbuf_5_9_0_core_clk", "clkbuf_leaf_10_core_clk", "clkbuf_leaf_3_core_clk", "clkbuf_leaf_4_core_clk", "clkbuf_leaf_5_core_clk", "clkbuf_leaf_6_core_clk", "clkbuf_leaf_7_core_clk", "clkbuf_leaf_8_core_clk", "clkbuf_leaf_9_core_clk"]
reason = "release 1.5 replaces release 1.3 in the chip without a change to the block's boundary or logic; the excepted clock buffers changed threshold in place to set the core_clk mean arrival back to release 1.3's"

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

# The grid ECO's own target, a margin under the specification's 2.5% per
# rail for the SRAMs' typical-only views, the allowance per master and the
# chip grid's drop to the feed points
[[goal]]
figure = "ir_drop_pct"
max = 2.2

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
