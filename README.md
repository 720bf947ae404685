# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of 16-bit fields, one per
dimension, and matches it against 256 rules. The winning rule's action leaves
on a 64-bit result port, and the tables are written over AXI4-Lite. The block
is one flat level on ASAP7 with the metal stack cut to M1 to M7. Three levels
are built from the same RTL: `willemite_cls` at five dimensions and 1.1 GHz
(eleven SRAMs, 53,126 synthesized cells), released as 1.1; the derivative
`willemite_cls_d6` at six dimensions and 1.1 GHz (twelve SRAMs, 58,588 cells),
added in release 2.0; and its 1.2 GHz grade `willemite_cls_d6_1200` on the
derivative's outline and pins (58,000 cells), added in release 2.1.

<img src="doc/layout_d6_1200_routed.png" alt="routed layout of the 1.2 GHz grade" width="560">

The routed 1.2 GHz grade: header-buffer SRAMs under the byte pins along the
north edge, the parse-graph SRAM hanging between them, the action SRAM at the
east end and the six interval SRAMs in three facing pairs along the south
edge, as in the derivative (doc/layout_d6_routed.png). Release 1.1's layout
is doc/layout_routed.png.

## Targets and results

Figures from release 2.1, commit d212032. All three levels were built from a
clean checkout of commit 6156473, whose `make signoff` wrote the grade's
record rows that d212032 holds (run release-2.1-record), and again from a
clean checkout of d212032, whose `make signoff SIGNOFF_ARGS=--release` ran the
whole sign-off of each level under the release bars (run release-2.1),
together with the project's own checks on the same layouts
(runs/release-2.1.rst). The flow's readings come from the last stage's log of
the same builds. Release 1.1's level gives the final DEF and netlist of
release 1.1 (commit 7e53bd8) by checksum, and the derivative those of release
2.0 (commit 5ab8cc3), so their columns are those releases' layouts.

| Target | Limit | `willemite_cls` (release 1.1) | `willemite_cls_d6` (release 2.0) | `willemite_cls_d6_1200` (release 2.1) |
|---|---|---|---|---|
| Clock | 1.1 GHz; the grade 1.2 GHz | 0.909 ns | 0.909 ns | 0.833 ns |
| Throughput, two-beat packets with one extension header | 550 Mpps or more; the grade 600 | 550.1 Mpps | 550.1 Mpps | 600.2 Mpps |
| Walker step and match, last beat to result with n extension headers | 3 + 5 (n + 1) + 8 cycles | 15, 20, 29 cycles for n = 0, 1, 3 (bounds 16, 21, 31) | 15, 20, 29 cycles | 15, 20, 29 cycles |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +42.6 ps | +29.9 ps | +29.2 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | SS +38.5 ps (removal +10.4 ps), FF +13.0 ps | SS +33.9 ps (removal +10.3 ps), FF +11.9 ps | SS +36.2 ps (removal +19.5 ps), FF +11.8 ps |
| Port budgets, late reading of the reference clock (sign-off) | every group >= 0 | worst +42.6 ps (resets), `s_axis_tready` +55.5 ps | worst +29.9 ps (stream inputs), `s_axis_tready` +53.7 ps | worst +29.2 ps (resets), every output +71.3 ps or more |
| Port budgets, early reading of the reference clock (flow) | every group >= 0 | `s_axis_tready` -0.8 ps, every other group positive | worst +0.8 ps (`s_axis_tready`) | worst +23.4 ps (resets), `s_axis_tready` +36.6 ps |
| Reset window: reset-to-output setup in both readings, removal and recovery at the port synchronizers at SS and FF, `axil_clk` lead | all >= 0, lead <= 20 ps | not met: setup -0.8 ps early, removal +10.4 ps, lead 20.1 ps at SS | met: setup +0.8 ps early, removal +28.2 ps, recovery +568.6 ps, lead 16.9 ps | met: setup +36.6 ps early, removal +19.5 ps, recovery +383.0 ps, lead 15.8 ps; core_rst_n at 0 holds both ports at 0 |
| Mean clock arrival against the derivative's, SS / TT / FF | within 10 ps, or the difference explained | | | `core_clk` +19.4 / +15.5 / +13.2 ps, `axil_clk` +20.5 / +15.6 / +13.5 ps (integration notes) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized, 68,606 placed | 58,588 synthesized, 78,274 placed | 58,000 synthesized, 78,997 placed |
| SLVT share of cells | at most 32% | 7.8% | 3.9% | 8.9% |
| Outline, 2:1 with the long edge north, die area goal | 48,850 to 48,900 um², and 54,050 to 54,100 um² for both six-dimension levels | 312.66 x 156.33 um, 48,878 um² | 328.86 x 164.43 um, 54,074 um² | the derivative's, 54,074 um²; ports, pins, order and outline unchanged (frozen) |
| Starting utilization | 48% (the grade 47.5 to 48.0%) | 47.9% | 47.9% | 47.8% |
| Static IR drop per rail, each SRAM at 3 mW or more | at most 2.5% | VDD 1.71%, VSS 1.69% | VDD 1.86%, VSS 1.81% | VDD 1.82%, VSS 1.85% |
| Power at TT in the workload (estimate) | reported | 49.2 mW | 53.4 mW | 57.5 mW |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.6%, M7 22.1% | M6 8.7%, M7 21.8% | M6 8.7%, M7 21.8% |
| Shapes on M8, M9 and their vias in the GDS | none | none | none | none |
| Scan: eight chains that shift | all eight | 1,870 or 1,871 flops and 92 | 2,105 flops (seven) and 92 | 2,105 flops (seven) and 92 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100%, branches 99.6% | lines 100%, branches 99.6% | lines 100%, branches 99.6% |

## Status

Release 2.1 is signed off at all three levels: the release run of commit
d212032 gave SIGNOFF PASS for `willemite_cls` (30 passed), `willemite_cls_d6`
(29) and `willemite_cls_d6_1200` (30) with nothing pending, after the first
clean-checkout run of 6156473 had written the grade's record, and the
project's own checks pass on every layout. The released levels rebuild
releases 1.1 and 2.0 by checksum, and the grade keeps the derivative's
outline, ports, pins and pin order (sign-off's frozen check against the
derivative's final DEF of the same run). Only `SIGNOFF PASS` from the
machine's `signoff` command counts as signed off; the project needs that
command and the four tools that tools/README.rst names. Release 2.0 (commit
5ab8cc3), 1.1 (7e53bd8) and 1.0 (8a1b68d) are the previous releases. Commits
after d212032 add the release record, this README and one own check
(`reset_x_final`, run on the release layouts).

Open, or resting on estimates:

- The grade's mean clock arrivals are 13 to 21 ps later than the
  derivative's, against the 10 ps that would let a chip swap the grades
  without rebalancing its tree. Its placement at 0.833 ns spreads the
  registers otherwise, and the tree built on it comes out later; the
  integration notes give the figures and what the chip does.
- The grade has one timing exception: setup from a falling `core_rst_n`
  through the port synchronizers' clears to `s_axis_tready` and
  `result_valid` is left out, since the pin's own gate has closed those ports
  by then. The reset window check proves that on the layout's netlist by
  constant propagation, and fails without it.
- Release 1.1's level keeps its layout and so misses the reset window of
  release 2.0's plan (`s_axis_tready` 0.8 ps short in the flow's early
  reading, `axil_clk` 20.1 ps ahead at SS); the derivative passes the early
  reading by 0.8 ps only. The grade passes it by 36.6 ps.
- Sign-off's comparison of the final netlist with the RTL leaves 110 points
  (release 1.1) and 116 points (both six-dimension levels) to random cycles:
  the interval SRAMs' address bits and the walker's length bits. The
  project's equivalence job proves every final netlist equal to the RTL with
  the registers free, so those points are proved at the SRAM pins and the
  outputs, and the length bits are not proved register by register.
- The derivative's view check accepts its model's input setup for
  `core_rst_n` 4.4 ps above the layout's at SS, on the safe side, because
  the model writer adds more for one net on two inputs of a gate. The grade's
  models leave out the synchronizers' clear arcs, which the model writer
  would otherwise count in the reset-to-port arcs.
- The placer put the final AND of both six-dimension levels in the middle
  channel of the south band, not at the centre as planned. The pair vectors
  run on M6 over the south SRAMs and routed clean (runs/2026-12-24-grade-closure.rst,
  `make congestion-report`).
- The SRAMs have a typical Liberty view only, so their timing carries a 10%
  derate and their power, and the IR drop, are estimates.
- The DRC deck ran on a sample of windows (103 of 512 for release 1.1, 113
  of 561 for the six-dimension levels).
- The via stacks from the rails to M5 differ by up to 0.7% between VDD and
  VSS.

## Using it

    make ci                 # the test command: testbench, every level through placement, equivalence, early sign-off, checks
    make final              # release 1.1's level: synthesis to GDS in build/final/, through release 1.0's stages and the ECO
    make final LEVEL=willemite_cls_d6   # the derivative to GDS in build/d6/final/
    make final LEVEL=willemite_cls_d6_1200   # the 1.2 GHz grade to GDS in build/d6_1200/final/
    make own-checks         # the targets that sign-off does not measure (LEVEL= as above)
    make views              # hand-off views and their check (LEVEL=willemite_cls_d6: named willemite_cls_d6, in build/d6/views/)
    make views-compare      # views of release 1.1 and 1.0 (the ECO's start), and their comparison
    make views-compare-grade LEVEL=willemite_cls_d6_1200   # the grade's views against the derivative's, clock arrivals beside each other
    make congestion-report LEVEL=...   # rule-vector congestion from the placed and routed databases
    make cell-kinds LEVEL=...          # placed cells of the final layout by kind
    make signoff            # every level: layout, own checks, damaged copies, equivalence and the whole sign-off run, recorded

The layout flow is in flow/ (one script a stage, OpenROAD commands), with the
settings that differ by level in flow/levels/, the constraints in
constraints/, the sign-off configurations in signoff/ and the tool-specific
files in tools/. The chip team's notes on the views, pins, clocks, resets,
power and scan of every level are doc/integration.rst. The design and its
floorplan are in doc/specification.rst, the ports and registers in
doc/interface.rst, the review in doc/design_review.rst, and the runs in runs/.
