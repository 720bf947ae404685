include = "signoff/willemite_cls.limits.toml"
design = "designs/willemite_cls_1_2.json"
patience = 3

# Release 1.2's rebuilt layout, for sign-off's power and IR checks only: the
# five-dimension level's power goal of release 1.3 is set against release
# 1.2's power in the same window. The layout is checked by its checksums in
# every run of willemite_cls, and signed off under that level's own
# configuration of release 1.2.
related_clocks = [["core_clk", "axil_clk"]]

[vars]
pin_reset_gates = "1"

[files]
synth = "build/eco3/synth/willemite_cls.v"
def = "build/final/willemite_cls.def"
gds = "build/final/willemite_cls.gds"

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

# Release 1.2 clocks every SRAM at every edge, so each counts above 3 mW in
# the IR run without an allowance.
[power]
workload = "test=workload"
# power window, written by scripts/power_window.py from the traffic trace:
# packets 198 to 1198 of the workload, core_clk cycles 5711 to 7711 after
# the reset's release at 0.909 ns a cycle
from_ns = 5202.662
to_ns = 7020.662

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
