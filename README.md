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

The layout figures come from the whole sign-off run on commit 43f664a (the
layout of run 9 in runs/2026-12-23-first-route.rst), the power and IR figures
from the rerun of those two checks on commit fb6c9f0, and the project's own checks from
`make own-checks` on the same layout. runs/runs.csv has the table of runs.

| Target | Limit | Measured |
|---|---|---|
| Throughput, two-beat packets with one extension header | 550 Mpps or more | 550.1 Mpps (workload run) |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +8.3 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +30.0 ps (SS), +12.7 ps (FF) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized, 70,230 placed with tree, hold buffers and fill taps |
| SLVT share of cells | at most 32% | 4.6% |
| Outline | 2:1, long edge north | 312.66 x 156.33 um (2.000:1) |
| Starting utilization | 48% | 47.9% |
| Static IR drop per rail | at most 2.5% | VDD 1.53%, VSS 1.86% (49.05 mW at TT) |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.3%, M7 23.4% |
| Shapes on M8, M9 and their vias in the GDS | none | none |
| Router violations, DRC, LVS | none | 0, pass, pass |

## Status

Not signed off yet. The whole sign-off run on commit 43f664a passed 25 checks
and failed three. Two are closed since: structure (two constant response bits
and the ignored byte-address bits, which the interface fixes, are now listed)
and the IR drop (the run had added 3 mW on top of each SRAM's own 3.09 mW; the
rerun without it passes). Mutants stay open, at 23 of 30 caught against 26,
and need better tests. The project's own checks all pass. The RTL is frozen
at commit db916c2 (runs/rtl-freeze.rst).

signoff/pending lists every miss that stands, with its figure.

## Using it

The project needs the machine's `signoff` command, which is its sign-off, and
the four tools that tools/README.rst names, with their versions and the step
that each runs.

    make ci          # the test command: testbench, flow through placement, equivalence, early sign-off, floorplan check
    make final       # synthesis to GDS in build/final/
    make own-checks  # the targets that sign-off does not measure

The layout flow is in flow/ (one script a stage, OpenROAD commands), the
constraints in constraints/ (func and shift modes), the sign-off configuration
in signoff/. The level is flat, so sign-off's timing is already flat timing and
no separate flat-timing script is needed.

Documents: doc/specification.rst (the design, its floorplan and clocking),
doc/interface.rst (ports, registers and results), doc/design_review.rst (the
review table), runs/ (run records).
