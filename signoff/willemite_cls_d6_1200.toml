include = "signoff/willemite_cls_d6_1200.limits.toml"
design = "designs/willemite_cls_d6_1200.json"
patience = 3

related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/d6_1200/synth/willemite_cls.v"
def = "build/d6_1200/final/willemite_cls.def"
gds = "build/d6_1200/final/willemite_cls.gds"

# The grade takes the derivative's place in the chip without a change to its
# floorplan, so it keeps the outline, ports, pin shapes and pin order of the
# derivative's final layout, built in the same run.
[frozen]
start = "build/d6/final/willemite_cls.def"
keep = ["ports", "pins", "pin_order", "outline"]

[platform]
lef = ["build/platform/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833", PIN_RESET_GATES = "1" }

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
# workload. The grade's power run g4 (power/instances.tsv) gave 3.361 mW for
# the lowest fakeram7_64x256, 3.368 mW for fakeram7_256x32 and 3.365 mW for
# fakeram_256x64 at 0.833 ns, all above 3 mW already, so nothing is added,
# and macro_mw (which takes only a power above zero) is left out.
[power]
workload = "test=workload,period_ns=0.833"
# power window, written by scripts/power_window.py from the traffic trace:
# packets 198 to 1198 of the workload, core_clk cycles 6416 to 8416 after
# the reset's release at 0.833 ns a cycle
from_ns = 5354.941
to_ns = 7020.941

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
