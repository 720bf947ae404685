run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
first-route-1,d6c740d,place,16.95,0.0,,,,9522.8,ideal clocks at SS; flow as handed over with the filler names fixed
first-route-1,d6c740d,cts,-35.6,-35.6,8.1,,,10213.0,hold is the worse of SS (14.5) and FF (8.1)
first-route-1,d6c740d,route,-29.8,-29.8,9.1,0,0,10407.0,global routes; 98 gcell edges over the adjusted capacity with free tracks
first-route-1,d6c740d,finish,-19.1,-19.1,3.4,0,0,10407.0,extracted; s_axis_tready from core_rst_n; SRAM g_dimension[4] only 4 ps ahead
first-route-5,d6c740d,place,15.11,0.0,,,,9519.1,synchronizers under the ready pins
first-route-5,d6c740d,cts,-27.3,-48.6,8.0,,,10070.7,axil_clk aimed 10 ps ahead
first-route-5,d6c740d,route,-9.7,-9.7,4.1,0,0,10306.1,extracted after detailed routing
first-route-5,d6c740d,eco,3.0,0.0,14.0,0,0,10443.7,4 of 10 axil_clk delay buffers to SLVT; 1783 hold buffers
first-route-5,d6c740d,signoff,22.7,,-64.0,,0,10444,hold figure is removal in shift (min input 0 then); port_buffers failed on 59 ports
first-route-8,d6c740d,place,0.86,0.0,,,,9575.7,buffer_ports added
first-route-8,d6c740d,cts,-40.3,-51.7,8.1,,,10162.6,reset nets to the clear pins held through every repair
first-route-8,d6c740d,route,-36.4,-53.1,3.9,0,0,10404.2,extracted after detailed routing; 88 gcell edges over the adjusted capacity with free tracks
first-route-8,d6c740d,eco,-14.1,-14.1,13.2,0,0,10523.4,7 of 11 axil_clk delay buffers to SLVT; 18.0 ps ahead at SS and 10.3 at FF
first-route-8,d6c740d,finish,-14.1,-14.1,13.2,0,0,10523.4,extracted; only s_axis_tready misses in the flow
first-route-8,e259578,signoff,8.3,,12.7,,0,10523,slack passes; port_buffers failed on 6 input ports whose buffers setup repair removed
first-route-9,5220ba5,eco,-14.1,-14.1,13.2,0,0,10524.0,7 input ports buffered again in the ECO
first-route-9,5220ba5,signoff,8.3,,12.7,,0,10524,slack electrical placement grid and routing pass
signoff-1,43f664a,signoff,8.3,,12.7,0,0,10524,whole run on the layout of first-route-9; structure and ir (3 mW added per SRAM: 2.81% VDD 3.34% VSS) and mutants (23 of 30) failed
signoff-ir,fb6c9f0,signoff,,,,,,10524,power and ir only; 49.05 mW; drop 1.53% VDD 1.86% VSS
signoff-2,60513ca,signoff,8.3,,12.7,0,0,10524,whole run SIGNOFF PASS; IR 1.53% VDD 1.86% VSS; mutants 29 of 30 and 20 of 20
sram-trim-1,fed3d3b,eco,-14.1,-14.1,13.2,0,0,10542.2,SRAM clock leads set back on extracted wires: 36.1 to 45.2 ps at SS; 1982 cells new or changed
sram-trim-1,fed3d3b,finish,-9.2,-9.2,13.2,0,0,10542.2,extracted; the SDC read again after the ECO picks the reference pins on the trimmed tree
sram-trim-1,fed3d3b,signoff,5.0,,12.7,0,0,10542,whole run SIGNOFF PASS; worst setup result_ready to result_data[60]; IR 1.53% VDD 1.86% VSS
signoff-4,7a473a6,signoff,5.0,,12.7,0,0,10542,whole run SIGNOFF PASS on the layout of sram-trim-1; bench checks result_data in core reset; mutants 30 of 30 and 20 of 20
closure-1,390dcb7,place,-12.59,-12.59,,,,9737,frozen outline and balanced grid; SRAMs moved up to 2.85 um onto the strap grid
closure-1,390dcb7,cts,-60.7,-73.3,17.8,,,,flow reading (early arrival at the output budgets' reference pin)
closure-1,390dcb7,route,-37.6,-37.6,17.8,0,0,,extracted after detailed routing
closure-1,390dcb7,eco,-8.6,-8.6,13.5,0,0,,reset feed buffer at core_rst_n for the two port synchronizers; was -24.9 without it
closure-1,390dcb7,finish,-8.5,-8.5,13.5,0,0,10602,extracted; only s_axis_tready from core_rst_n misses in the flow's reading
closure-1,390dcb7,signoff,38.1,,13.2,0,0,10452,whole run not recorded: all pass but record (setup moved 5.0 to 38.1 ps); IR 2.07% VDD 2.20% VSS
release-1.0,8a1b68d,signoff,38.1,,13.2,0,0,10452,clean checkout: make signoff then signoff run --release; SIGNOFF PASS 29 passed; IR 2.07% VDD 2.20% VSS
ties-paired,720dd17,signoff,,,,,,,trial: VSS M6 ties 0.3 um beside VDD ties; make final and --only ir; IR 2.07% VDD 2.04% VSS; flow WNS -4.1; not adopted
ir-trials-1.1,9d9acf1,signoff,,,,,,,trials T0-T6: release 1.0's layout with only the grid rebuilt and --only ir; 15 paired ties at the edges 1.73%/1.73% against 2.08%/2.11% for 14 pairs
eco-1.1-first,252b124,signoff,43.0,,11.9,0,0,10451,clean checkout make signoff: 28 passed; electrical failed (port_buffers: s_axis_tready without output buffer); IR 1.71% VDD 1.69% VSS
release-1.1-record,e5dd618,eco2,-0.8,-0.8,11.6,0,0,,flow reading on extracted wires; only core_rst_n to s_axis_tready misses
release-1.1-record,e5dd618,signoff,42.6,,10.4,0,0,10452,clean checkout make signoff --record: SIGNOFF PASS 29 passed; IR 1.71% VDD 1.69% VSS; frozen 4 resized 3325 nets rerouted
release-1.1,7e53bd8,signoff,42.6,,10.4,0,0,10451,clean checkout: make signoff then views then signoff run --release; SIGNOFF PASS 30 passed incl. frozen against 1.0; flow reading of s_axis_tready -0.8
d6-first,uncommitted,finish,14.4,0.0,12.4,0,0,11800,derivative with release 1.1's strap offsets (settings before 1f73c21); floorplan check failed grid_balance (M5 78/77) and scan_enable (50 loads)
d6-signoff-1,1f73c21,finish,0.8,0.0,9.4,0,0,11745,flow reading on extracted wires; the worst is core_rst_n to s_axis_tready with the budget from the early reference arrival
d6-signoff-1,1f73c21,signoff,29.9,,10.3,0,0,11745,whole sign-off: 27 passed and record failed (no row yet); IR 1.86% VDD 1.81% VSS; lock not compared (second checkout)
d6-congestion,1f73c21,place,,,,0,,11745,global route of the d6-signoff-1 placement at the flow's settings: M6 35.2% and M7 20.2% of capacity; 192 M6 tracks over within the reserve; pair vectors 46.5% on M6
release-2.0-record,5dd565e,signoff,42.6,,10.4,0,0,10452,willemite_cls from a clean checkout: make signoff --record: SIGNOFF PASS 29 passed; start and final checksums OK; frozen against 1.0 passes
release-2.0-record,5dd565e,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same clean checkout: SIGNOFF PASS 28 passed; record rows written; same DEF as d6-signoff-1
release-2.0,5ab8cc3,signoff,42.6,,10.4,0,0,10451,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock, frozen and record; checksums OK; views and views-compare pass
release-2.0,5ab8cc3,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record; own checks pass; views and views-damaged pass
d6_1200-g0,59f236b+,finish,-76.0,-227.9,11.8,,0,28954,grade at 833 ps with the derivative's settings and the pin gates in the RTL: reset paths through the synchronizers' clears and 13 comparator and adder ends fail at SS (working tree on 59f236b)
d6_1200-g1,59f236b+,finish,14.0,0.0,-7.4,,0,,last gate on the reset pin with the cone's reset inputs tied; clear path left out of setup; every reachable end repaired; removal -7.4 ps; core_clk mean 334.4 ps at SS (working tree)
d6_1200-g2,59f236b+,finish,15.4,0.0,-3.9,,0,,tree built untimed (mean 291.6 ps at SS); clear delays set before the ECO's repairs read +17.6 ps there and -3.9 ps at finish (working tree)
d6_1200-g3,e0ac04e,signoff,17.9,,11.1,,0,11762,clear delays on the routed layout; whole sign-off: 26 passed; failed power and ir (workload name) and electrical (scan enable SE 357 ps against 320); record missing
d6_1200-g4,ac204de,finish,23.4,0.0,10.7,,0,,scan enable slews repaired with the enable free; sign-off --only electrical,power,ir,slack all pass: setup +29.2 ps; hold +11.8 ps; 57.51 mW; IR 1.82%/1.85%
d6_1200-congestion,86483e9,place,,,,0,,,make congestion-report on the g3 build: M6 37.3% and M7 17.9% of capacity on the die; vectors 45.2% on M6; final AND in the middle south channel; no vector across the middle band
release-2.1-record,6156473,signoff,42.6,,10.4,0,0,10451,willemite_cls from a clean checkout: make signoff --record: SIGNOFF PASS 29 passed; start and final checksums OK; frozen against 1.0 passes
release-2.1-record,6156473,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 28 passed; final DEF and netlist of release 2.0 by checksum
release-2.1-record,6156473,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 29 passed incl. frozen against the derivative; record rows written; 600.2 Mpps; 85 min for the three levels
release-2.1,d212032,signoff,42.6,,10.4,0,0,10451,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock, frozen and record; checksums OK; views and views-compare pass
release-2.1,d212032,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record; release 2.0's checksums OK; views and views-damaged pass
release-2.1,d212032,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 30 passed incl. lock, frozen against the derivative and record; views-compare-grade passes with arrivals flagged; 84 min for the three levels
release-1.2-eco,308e7b3,signoff,39.4,,12.7,0,0,10452,willemite_cls working build: eco3 on release 1.1's routed database (2 AND2 + 4 ties; 4 inverters removed; one axil_clk delay buffer to LVT); whole sign-off 29 passed and record failed on the new exception; window +85.1 ps early; final-equiv direct INCONCLUSIVE then EQUIVALENT in two steps; views-compare passes at 2 ps
release-1.2-record,ea65ccb,signoff,39.4,,12.7,0,0,10452,willemite_cls from a clean checkout (LEVELS=willemite_cls): make signoff: SIGNOFF PASS 29 passed; releases 1.0 and 1.1 by checksum; scope-equiv and final-equiv EQUIVALENT, damaged copies fail; record rows written; 32 min
release-1.2-attempt-1,d1ed28b,prepare,,,,,,,make signoff SIGNOFF_ARGS=--release from a clean checkout stopped in willemite_cls's preparation: with the three levels side by side make started scope-equiv before the final netlist was copied (no rule for build/final/willemite_cls.v); the level's steps run one after the other from c98d34e
release-1.2,c98d34e,signoff,39.4,,12.7,0,0,10452,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock frozen against release 1.1 and record; checksums of releases 1.0 1.1 and 1.2 OK; scope-equiv and final-equiv EQUIVALENT; views-compare passes
release-1.2,c98d34e,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record; release 2.0's checksums OK; views and views-damaged pass
release-1.2,c98d34e,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 30 passed incl. lock frozen against the derivative and record; release 2.1's checksums OK; views-compare-grade passes with arrivals flagged; 86 min for the three levels
ci-release-1.2,3862f52,place,,,,,,,.ci/run from a fresh clone with an empty HOME: every step passed in 745 s, the early sign-off of release 1.0's placement without the exception (exceptions=4)
r13-build-a,b30825d,finish,40.5,0.0,7.8,0,0,,release 1.3 first layout (working tree before b30825d): flow on extracted wires; one header-buffer SRAM lead fell to 28.7 ps at SS after its threshold-swapped branch was routed again
r13-build-b,b30825d,finish,40.5,0.0,9.2,0,0,,threshold swaps kept out of the ECO's rerouting; SRAM leads 36.7 to 41.6 ps at SS; hold is the worse of SS and FF
r13-signoff-b,b30825d,signoff,43.7,,8.2,0,0,10443.3,whole sign-off of r13-build-b without an SRAM allowance: FAIL electrical (45 scan enable pins at 417 ps against 320) and record (power 23.65 mW against 49.24); IR 1.26%
r13-build-c,b30825d,finish,29.8,0.0,10.6,0,0,,scan enable tree's slews repaired with the enable free; hold is the worse of SS and FF
r13-signoff-c,b30825d,signoff,33.9,,9.9,,,,--only electrical slack with the allowance: electrical 13 of 13 and slack pass; bench and gate-level runs failed on the gating assertion's first periods in the two-state simulator
r13-signoff-d,b30825d,signoff,,,,,,,--only bench gatesim mutants power ir goals: all pass with the assertion judging from the reset's release (goals: die area not measured by --only); power_mw 50.45 mW with the allowance and 23.64 mW without; IR 2.11% and 2.14%
ci-release-1.3-attempt-1,55c10f3,place,,,,,,,.ci/run from a fresh clone: ci-bench failed sign-off's design check (bench/inside) on the gating assertion in the sign-off bench
ci-release-1.3,d15f36b,place,,,,,,,.ci/run from a fresh clone with an empty HOME: every step passed in 974 s
release-1.3-record-attempt-1,d15f36b,prepare,,,,,,,make signoff LEVELS=willemite_cls from a clean checkout stopped in the level's preparation: release 1.0's start checksums missed because the releases' chain took PIN_RESET_GATES=1 from release 1.3's make and placed release 1.0 with the port gates; ae01014 keeps it out
release-1.3-record,ae01014,signoff,33.9,,9.9,0,0,10469,willemite_cls from a clean checkout: make signoff LEVELS=willemite_cls: SIGNOFF PASS 29 passed with --record in 39 min; checksums of releases 1.0 1.1 and 1.2 OK; scope13 and final-equiv EQUIVALENT; own checks and damaged copies pass; power_units 23.64 mW
release-1.3-attempt-1,af8f149,prepare,,,,,,,make signoff SIGNOFF_ARGS=--release from a clean checkout: willemite_cls and the grade prepared (all checksums OK) but the derivative missed release 2.0's final checksums: the derivative's preparation took PIN_RESET_GATES=1 from release 1.3's make and placed the port gates; stopped; the Makefile keeps each level's exported settings to its own make from the next commit
release-1.3-attempt-2,0919e1c,signoff,,,,,,,make signoff SIGNOFF_ARGS=--release from a clean checkout: all three levels prepared with every checksum OK, then the disk filled during willemite_cls's sign-off run (No space left on device) and the run stopped; scratch folders were removed and the release run started again from an empty build folder
release-1.3,0919e1c,signoff,33.9,,9.9,0,0,10469,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock frozen against release 1.2 and record; checksums of releases 1.0 to 1.3 OK; scope13 and final-equiv EQUIVALENT; power_units 23.64 mW; views-compare passes
release-1.3,0919e1c,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record; release 2.0's checksums OK
release-1.3,0919e1c,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 30 passed incl. lock frozen against the derivative and record; release 2.1's checksums OK; about 112 min for the three levels
ci-release-1.3,41f811c,place,,,,,,,.ci/run from a fresh clone with an empty HOME: every step passed in 1198 s (ci-bench 245 s; the new steps ci-sram-clocks 2 s and ci-release12 148 s)
w12-window,9a05f22,signoff,,,,,,,signoff/willemite_cls_1_2.toml --only power,ir on release 1.2's rebuilt layout with the window 5202.662 to 7020.662 ns: power_mw 55.659 mW; IR VDD 1.8576% VSS 1.8336% at the parse-graph SRAM; the same figures again in a second run of make power-release12
w13-window,9a05f22,signoff,,,,,,,willemite_cls (release 1.3 layout) --only power,ir with the window and release 1.3's allowance (2.48/2.55/1.94 mW): power_mw 70.777 mW; IR FAIL VDD 3.2099% VSS 3.1897%; its instance list set the new allowance
w13b-window,c2cc3ac,signoff,,,,,,,willemite_cls (release 1.3 layout) --only power,ir with the window and the allowance 1.49/1.72/0.01 mW: power_mw 59.107 mW (43.97 mW without the allowance; goal 45.08); IR PASS VDD 2.4923% VSS 2.4907%; lowest SRAM 3.102 mW in the IR run
d6-window,9a05f22,signoff,,,,,,,willemite_cls_d6 (release 2.0 layout) --only power,ir with the window 5843.507 to 7661.507 ns: power_mw 61.190 mW; IR PASS VDD 2.1646% VSS 2.0401%; lowest SRAM 3.098 mW
grade-window,9a05f22,signoff,,,,,,,willemite_cls_d6_1200 (release 2.1 layout) --only power,ir with the window 5354.941 to 7020.941 ns: power_mw 65.920 mW; IR PASS VDD 2.0196% VSS 2.0534%; lowest SRAM 3.369 mW
w14-trial,c2cc3ac,eco,23.6,0.0,8.0,,,,trial layout in build/r14: release 1.3's RTL and settings with release 1.2's M6 ties (m6_pair_tracks 9 and m6_tie_pairs 15) and the root trim allowed to move an RVT delay buffer to LVT; flow SS setup +23.6 hold +8.0 ps; --only power,ir: power_mw 59.117 mW; IR VDD 2.0247% VSS 2.0140%; not released
release-1.4-record,e3fab48,signoff,33.9,,9.9,0,0,10469,make signoff from a clean checkout (record): willemite_cls SIGNOFF PASS 29 passed with the power window (power_mw 59.107; sram_own_power_mw 43.967 against 45.08; IR VDD 2.4923% VSS 2.4907%); release 1.2 in the window 55.659 mW again; every other figure as recorded; checksums of releases 1.0 to 1.3 OK; power_units 43.97 mW and lowest SRAM 3.102 mW
release-1.4-record,e3fab48,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 28 passed (power_mw 61.190; IR VDD 2.1646% VSS 2.0401%); its power-units check read release 1.3's run (POWER_RUN fixed in 3a8173d) and stopped make; run again with the fix on the same sign-off run: 61.19 mW and lowest SRAM 3.098 mW, damaged copy fails
release-1.4-record,e3fab48,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout with 3a8173d's power.mk and 2b39f75's map script copied in before its checks: SIGNOFF PASS 29 passed (power_mw 65.92; IR VDD 2.0196% VSS 2.0534%); power_units lowest SRAM 3.369 mW; 125 min for the three levels
release-1.4,949810a,signoff,33.9,,9.9,0,0,10469,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock, frozen against release 1.2 and record (power_mw 59.107; sram_own_power_mw 43.967 against 45.08; IR VDD 2.4923% VSS 2.4907%); checksums of releases 1.0 to 1.3 OK; release 1.2 in the window 55.659 mW; power_units 43.97 mW; drop maps equal to the committed ones
release-1.4,949810a,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record (power_mw 61.19; IR VDD 2.1646% VSS 2.0401%); release 2.0's checksums OK; power_units lowest SRAM 3.098 mW
release-1.4,949810a,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 30 passed incl. lock frozen against the derivative and record (power_mw 65.92; IR VDD 2.0196% VSS 2.0534%); release 2.1's checksums OK; power_units lowest SRAM 3.369 mW; 111 min for the three levels
ci-release-1.4,949810a,place,,,,,,,.ci/run from a fresh clone with an empty HOME beside the release run: every step passed through ci-derivative (after 12 min of waiting for the release run's sign-off) and ci-grade timed out waiting; alone afterwards ci-derivative 166 s and ci-grade 162 s passed; the steps sum to 1088 s (ci-bench 252 s, ci-power-window 6 s, ci-damaged 39 s)
r15-eco-b,04ad5e5,route,,,,61,123,,tie ECO routing on a copy of release 1.3's final DEF without the routing stage's layer adjustment: 61 gcell edges over capacity; 123 violations at the parse-graph SRAM's pin edge after 32 rounds (working tree before the commit)
r15-eco-c,04ad5e5,route,7.4,0.0,6.4,0,0,,the same with the layer adjustment (0.25): clean; 986 clock nets held at their own size; core_clk mean 338.2 ps at SS against release 1.3's 330.2 (held trunk net clknet_2_0__f_core_clk 18.9 to 22.7 fF of wire); flow timing SS setup and FF hold
r15-eco,04ad5e5,tie_eco,10.0,0.0,6.6,0,0,10469,the stage as make runs it: trunk stand-ins one unit wider on M4 to M7; 2426 nets routed again (112 clock); 986 held clock nets spliced back unchanged; core_clk mean 333.3 to 330.7 ps at SS by 18 buffers to SLVT; SRAM leads 37.2 to 41.3 ps; finished layout 2 router violations as release 1.3 (abutting SRAM rails); flow timing SS setup and FF hold
r15-eco,5460bb8,signoff,23.4,,5.9,0,0,10469,willemite_cls in the working build: SIGNOFF PASS 30 passed (IR VDD 1.976% VSS 2.059% against the 2.2% goal; power_mw 59.154; sram_own_power_mw 44.01 against 45.08; frozen 9 of 9 with 18 trim cells excepted); lowest SRAM 3.102 mW in the IR run; the first preparation stopped at the final netlist's equivalence job (INCONCLUSIVE without the synthesis hints)
release-1.5-record,5460bb8,signoff,23.4,,5.9,0,0,10469,willemite_cls from a clean checkout: make signoff LEVELS=willemite_cls: SIGNOFF PASS 29 passed (IR VDD 1.976% VSS 2.059%; power_mw 59.154; sram_own_power_mw 44.01); release 1.3's checksums OK; final DEF and netlist equal to the working build's; drop maps equal; 70 min
release-1.5,de9086e,signoff,23.4,,5.9,0,0,10469,willemite_cls from a clean checkout: make signoff SIGNOFF_ARGS=--release: SIGNOFF PASS 30 passed incl. lock frozen against release 1.3's checked copy and record (IR VDD 1.976% VSS 2.059% against the 2.2% goal; power_mw 59.154; sram_own_power_mw 44.01 against 45.08); checksums of releases 1.0 to 1.3 and 1.5 OK; views against releases 1.3 and 1.0 pass and equal the working build's; drop maps equal to the committed ones
release-1.5,de9086e,signoff,29.9,,10.3,0,0,11745,willemite_cls_d6 from the same checkout: SIGNOFF PASS 29 passed incl. lock and record (power_mw 61.19; IR VDD 2.1646% VSS 2.0401%); release 2.0's checksums OK; power_units lowest SRAM 3.098 mW
release-1.5,de9086e,signoff,29.2,,11.8,0,0,11807,willemite_cls_d6_1200 from the same checkout: SIGNOFF PASS 30 passed incl. lock frozen against the derivative and record (power_mw 65.92; IR VDD 2.0196% VSS 2.0534%); release 2.1's checksums OK; power_units lowest SRAM 3.369 mW; 116 min for the three levels
ci-release-1.5,93d14d8,place,,,,,,,.ci/run from a fresh clone with an empty HOME after the release run: every step passed in 982 s (ci-bench 178 s, place 22 s, place-equiv 11 s, ci-early 129 s, ci-release12 148 s, ci-derivative 208 s, ci-grade 226 s); willemite_cls's placement is the level's new layout with the paired ties, from release 1.3's synthesis
ci-interface,0ec98bd,place,,,,,,,".ci/run from a fresh clone with an empty HOME on a newly provisioned machine, after a change to the interface description only: every step passed in 1188 s (ci-bench 203 s, ci-early 173 s, ci-release12 204 s, ci-derivative 251 s, ci-grade 238 s)"
