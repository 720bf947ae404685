# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of 16-bit fields, one per
dimension, and matches it against 256 rules. The winning rule's action leaves
on a 64-bit result port, and the tables are written over AXI4-Lite. The block
is one flat level on ASAP7 with the metal stack cut to M1 to M7. Three levels
are built from the same RTL: `willemite_cls` at five dimensions and 1.1 GHz
(eleven SRAMs, 53,126 synthesized cells), released as 1.2, an ECO of 1.1 that
closes the ready and valid ports on the reset pin's level; the derivative
`willemite_cls_d6` at six dimensions and 1.1 GHz (twelve SRAMs, 58,588 cells),
added in release 2.0; and its 1.2 GHz grade `willemite_cls_d6_1200` on the
derivative's outline and pins (58,000 cells), added in release 2.1.

<img src="doc/layout_d6_1200_routed.png" alt="routed layout of the 1.2 GHz grade" width="560">

The routed 1.2 GHz grade: header-buffer SRAMs under the byte pins along the
north edge, the parse-graph SRAM hanging between them, the action SRAM at the
east end and the six interval SRAMs in three facing pairs along the south
edge, as in the derivative (doc/layout_d6_routed.png). Release 1.2's layout
of `willemite_cls` is doc/layout_routed.png.

## Targets and results

Figures from release 1.2, commit c98d34e, for `willemite_cls`, and from
release 2.1 (commit d212032) for the two six-dimension levels, whose layouts
release 1.2 rebuilds by checksum. `willemite_cls` was built from a clean
checkout of commit ea65ccb, whose `make signoff LEVELS=willemite_cls` wrote
its record rows that d1ed28b holds (run release-1.2-record), and all three
levels again from a clean checkout of c98d34e (d1ed28b with documents and a fix to the
order of the preparation steps), whose `make signoff
SIGNOFF_ARGS=--release` ran the whole sign-off of each level under the
release bars (run release-1.2), with the project's own checks on the same
layouts (runs/release-1.2.rst). The flow's readings come from the last
stage's log of the same builds, and release 2.1's figures from its own runs
(runs/release-2.1.rst).

| Target | Limit | `willemite_cls` (release 1.2) | `willemite_cls_d6` (release 2.0) | `willemite_cls_d6_1200` (release 2.1) |
|---|---|---|---|---|
| Clock | 1.1 GHz; the grade 1.2 GHz | 0.909 ns | 0.909 ns | 0.833 ns |
| Throughput, two-beat packets with one extension header | 550 Mpps or more; the grade 600 | 550.1 Mpps | 550.1 Mpps | 600.2 Mpps |
| Walker step and match, last beat to result with n extension headers | 3 + 5 (n + 1) + 8 cycles | 15, 20, 29 cycles for n = 0, 1, 3 (bounds 16, 21, 31) | 15, 20, 29 cycles | 15, 20, 29 cycles |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +39.4 ps | +29.9 ps | +29.2 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | SS +38.1 ps (removal +12.7 ps), FF +13.0 ps | SS +33.9 ps (removal +10.3 ps), FF +11.9 ps | SS +36.2 ps (removal +19.5 ps), FF +11.8 ps |
| Port budgets, late reading of the reference clock (sign-off) | every group >= 0 | worst +39.4 ps (resets), `s_axis_tready` +113.1 ps | worst +29.9 ps (stream inputs), `s_axis_tready` +53.7 ps | worst +29.2 ps (resets), every output +71.3 ps or more |
| Port budgets, early reading of the reference clock (flow) | every group >= 0 | worst +32.9 ps (resets), `s_axis_tready` +75.5 ps | worst +0.8 ps (`s_axis_tready`) | worst +23.4 ps (resets), `s_axis_tready` +36.6 ps |
| Reset window: reset-to-output setup in both readings, removal and recovery at the port synchronizers at SS and FF, `axil_clk` lead | all >= 0, lead <= 20 ps | met: setup +85.1 ps early, removal +12.7 ps, recovery +444.0 ps, lead 17.2 ps; core_rst_n at 0 holds both ports at 0 (release 1.1: -0.8 ps, lead 20.1 ps) | met: setup +0.8 ps early, removal +28.2 ps, recovery +568.6 ps, lead 16.9 ps | met: setup +36.6 ps early, removal +19.5 ps, recovery +383.0 ps, lead 15.8 ps; core_rst_n at 0 holds both ports at 0 |
| Mean clock arrival against the level's previous layout, SS / TT / FF | within 10 ps, or the difference explained | against release 1.1: `core_clk` +0.1 / +0.1 / +0.0 ps, `axil_clk` +3.0 / +1.8 / +1.0 ps | | against the derivative: `core_clk` +19.4 / +15.5 / +13.2 ps, `axil_clk` +20.5 / +15.6 / +13.5 ps (integration notes) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized (53,132 with the patch), 68,608 placed | 58,588 synthesized, 78,274 placed | 58,000 synthesized, 78,997 placed |
| SLVT share of cells | at most 32% | 7.8% | 3.9% | 8.9% |
| Outline, 2:1 with the long edge north, die area goal | 48,850 to 48,900 um², and 54,050 to 54,100 um² for both six-dimension levels | 312.66 x 156.33 um, 48,878 um²; ports, pins, order, outline, placement and clock tree of release 1.1 kept (frozen) | 328.86 x 164.43 um, 54,074 um² | the derivative's, 54,074 um²; ports, pins, order and outline unchanged (frozen) |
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

Release 1.2 is signed off at all three levels: the release run of commit
c98d34e gave SIGNOFF PASS for `willemite_cls` (30 passed),
`willemite_cls_d6` (29) and `willemite_cls_d6_1200`
(30) with nothing pending, after the first clean-checkout run
of ea65ccb had written the level's record, and the project's own checks and
proofs pass on every layout. Release 1.2 is a functional ECO of release
1.1's routed layout: the flow rebuilds releases 1.0 and 1.1 and checks them
by checksum, and sign-off's frozen check holds ports, pins, pin order,
outline, placement and clock tree to release 1.1's final DEF of the same run,
apart from the five cells that it names. The final netlist is proved equal
to the RTL with the define (in two steps, through a synthesis of that RTL),
and equal to release 1.1's with `core_rst_n` held high. The six-dimension
levels rebuild releases 2.0 and 2.1 by checksum. Only `SIGNOFF PASS` from the
machine's `signoff` command counts as signed off; the project needs that
command and the four tools that tools/README.rst names. Releases 2.1
(commit d212032), 2.0 (5ab8cc3), 1.1 (7e53bd8) and 1.0 (8a1b68d) are the
previous releases. Commits after c98d34e add the release record, this README
and the layout picture of release 1.2.

Open, or resting on estimates:

- Release 1.2's views comparison allows each arc 2 ps beyond its clock's
  change in mean arrival. One figure used most of it: `scan_in[6]`'s setup at
  SS moved 1.4 ps more than `core_clk`, by coupling to the reset feed net
  that the router laid again; every other figure 0.6 ps or less.
- The project's direct equivalence job of release 1.2's final netlist
  against the RTL with the define ends INCONCLUSIVE on the two gated ports,
  because the synthesis hints come from release 1.0's synthesis, which has
  no gate there. The proof is made in two steps instead (tools/README.rst).
- Release 1.2 and the grade each have one timing exception: setup from a
  falling `core_rst_n` through the port synchronizers' clears to
  `s_axis_tready` and `result_valid` is left out, since the pin's own gate
  has closed those ports by then. The reset window check proves that on the
  layout's netlist by constant propagation, and fails without it.
- The grade's mean clock arrivals are 13 to 21 ps later than the
  derivative's, against the 10 ps that would let a chip swap the grades
  without rebalancing its tree. Its placement at 0.833 ns spreads the
  registers otherwise, and the tree built on it comes out later; the
  integration notes give the figures and what the chip does.
- The derivative passes the early reading of its reset window by 0.8 ps
  only.
- Sign-off's comparison of the final netlist with the RTL leaves 110 points
  (`willemite_cls`) and 116 points (both six-dimension levels) to random
  cycles: the interval SRAMs' address bits and the walker's length bits. The
  project's equivalence jobs prove every final netlist equal to the RTL with
  the registers free, so those points are proved at the SRAM pins and the
  outputs, and the length bits are not proved register by register.
- The derivative's view check accepts its model's input setup for
  `core_rst_n` 4.4 ps above the layout's at SS, on the safe side, because
  the model writer adds more for one net on two inputs of a gate. The models
  of release 1.2 and the grade leave out the synchronizers' clear arcs, which
  the model writer would otherwise count in the reset-to-port arcs.
- The placer put the final AND of both six-dimension levels in the middle
  channel of the south band, not at the centre as planned. The pair vectors
  run on M6 over the south SRAMs and routed clean (runs/2026-12-24-grade-closure.rst,
  `make congestion-report`).
- The SRAMs have a typical Liberty view only, so their timing carries a 10%
  derate and their power, and the IR drop, are estimates.
- The DRC deck ran on a sample of windows (103 of 512 for `willemite_cls`,
  113 of 561 for the six-dimension levels).
- The via stacks from the rails to M5 differ by up to 0.7% between VDD and
  VSS.

## Using it

    make ci                 # the test command: testbench, every level through placement, equivalence, early sign-off, checks
    make final              # release 1.2's level: synthesis to GDS in build/final/, through the stages of releases 1.0 and 1.1 and the ECO
    make final LEVEL=willemite_cls_d6   # the derivative to GDS in build/d6/final/
    make final LEVEL=willemite_cls_d6_1200   # the 1.2 GHz grade to GDS in build/d6_1200/final/
    make own-checks         # the targets that sign-off does not measure (LEVEL= as above)
    make views              # hand-off views and their check (LEVEL=willemite_cls_d6: named willemite_cls_d6, in build/d6/views/)
    make views-compare      # views of release 1.2 and 1.1 (the ECO's start), and their comparison under the clock rule
    make scope-equiv final-equiv   # release 1.2 against release 1.1 with core_rst_n high, and against the RTL with the define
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
