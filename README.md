# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of `DIMENSIONS` 16-bit fields
and matches it against 256 rules. The winning rule's action leaves on a 64-bit
result port, and the tables are written over AXI4-Lite. The block is one flat
level, `willemite_cls`, on ASAP7 with the metal stack cut to M1 to M7, at
1.1 GHz. `DIMENSIONS` is 5, the value whose first synthesis came nearest
50,000 cells: 53,126 cells and eleven SRAMs.

![placed layout](doc/layout.png)

The picture is the placed design (doc/layout_routed.png shows it routed): the
header-buffer SRAMs along the north edge under the byte pins, the parse-graph
SRAM hanging between them, the action SRAM at the east end, and the five
interval SRAMs along the south edge.

## Targets and results

Every figure below comes from the whole sign-off run on commit 7a473a6
(`signoff run signoff/willemite_cls.toml --record`, SIGNOFF PASS), on the
layout that `make final` built from that commit, whose flow is that of
commit fed3d3b, and from `make own-checks` on that same layout. runs/runs.csv has the table of runs,
runs/2026-12-23-sram-clock-trim.rst the record of this layout and
runs/2026-12-23-signoff.rst the report lines of the first whole runs.

| Target | Limit | Measured |
|---|---|---|
| Throughput, two-beat packets with one extension header | 550 Mpps or more | 550.1 Mpps (workload run) |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +5.0 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +43.2 ps (SS), +12.7 ps (FF) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized; 70,457 placed with the trees, hold buffers and taps |
| SLVT share of cells | at most 32% | 4.6% |
| Outline | 2:1, long edge north | 312.66 x 156.33 um (2.000:1) |
| Starting utilization | 48% | 47.9% |
| Static IR drop per rail | at most 2.5% | VDD 1.53%, VSS 1.86% (49.06 mW at TT) |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.3%, M7 23.4% |
| Shapes on M8, M9 and their vias in the GDS | none | none |
| Router violations, DRC, LVS | none | 0, pass, pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 |
| Coverage of lines and branches | 90% | pass |

## Status

Signed off. The whole sign-off run on commit 7a473a6 ended with SIGNOFF PASS
(28 passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), and the project's six own checks pass on the same layout, so
signoff/pending is empty. The RTL is frozen at commit db916c2
(runs/rtl-freeze.rst). Nothing is open against the targets.

What the figures rest on: the SRAMs have a typical Liberty view only, so their
timing carries a 10% derate and power and IR drop are estimates. The DRC deck
ran on 103 of the die's 512 windows. The SRAM clocks lead the registers by 36
to 45 ps at SS against the 40 ps that the plan aims at, and axil_clk leads
core_clk by 18 ps at SS against the 20 ps bound, which leaves little room.
The flow's own timer reads the reset assertion path to s_axis_tready 8 to 9 ps
short where sign-off reads +47 ps, because it counts an output budget from
the early clock arrival at the reference pin and sign-off from the late one. The VSS drop is a fifth above the VDD one, probably because the VSS
grid has one M6 tie and one M5 strap fewer (runs/2026-12-23-sram-clock-trim.rst).

## Using it

The project needs the machine's `signoff` command, which is its sign-off, and
the four tools that tools/README.rst names, with their versions and the step
that each runs.

    make ci          # the test command: testbench, flow through placement, equivalence, early sign-off, floorplan check
    make final       # synthesis to GDS in build/final/
    make own-checks  # the targets that sign-off does not measure
    make views       # hand-off views: GDS, netlist, abstract LEF, Liberty and SPEF per corner, SDC
    make signoff     # make final, the own checks and the whole sign-off run

The layout flow is in flow/ (one script a stage, OpenROAD commands), the
constraints in constraints/ (func and shift modes), the sign-off configuration
in signoff/. The level is flat, so sign-off's timing is already flat timing and
no separate flat-timing script is needed.

Documents: doc/specification.rst (the design, its floorplan and clocking),
doc/interface.rst (ports, registers and results), doc/design_review.rst (the
review table), runs/ (run records).
