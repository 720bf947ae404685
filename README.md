# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of 16-bit fields, one per
dimension, and matches it against 256 rules. The winning rule's action leaves
on a 64-bit result port, and the tables are written over AXI4-Lite. The block
is one flat level on ASAP7 with the metal stack cut to M1 to M7. Three levels
are built from the same RTL: `willemite_cls` at five dimensions and 1.1 GHz
(eleven SRAMs, 52,926 synthesized cells), whose layout is release 1.3's, a new
layout of release 1.2 on its outline and pins in which each SRAM is clocked
through a gate of its own; the derivative `willemite_cls_d6` at six dimensions
and 1.1 GHz (twelve SRAMs, 58,588 cells), added in release 2.0; and its
1.2 GHz grade `willemite_cls_d6_1200` on the derivative's outline and pins
(58,000 cells), added in release 2.1. Release 1.4 signs off the power and
static IR drop of all three levels at line rate, over a window of the
workload in which the block takes back-to-back packets, and changes no
layout.

<img src="doc/layout_routed.png" alt="routed layout of release 1.3" width="560">

The routed layout of release 1.3: header-buffer SRAMs under the byte pins
along the north edge, the parse-graph SRAM between them, the action SRAM at
the east end and the five interval SRAMs along the south edge, in release
1.2's floorplan. The six-dimension levels are doc/layout_d6_routed.png and
doc/layout_d6_1200_routed.png.

## Targets and results

Figures from release 1.4, commit 949810a, whose `make signoff
SIGNOFF_ARGS=--release` from a clean checkout ran the whole sign-off of each
level under the release bars (run release-1.4), after the first
clean-checkout run of e3fab48 had written the record rows that 949810a holds
(run release-1.4-record). The layouts are those of releases 1.3, 2.0 and 2.1,
rebuilt and checked by checksum, so every figure but power and IR drop
repeats their release runs (runs/release-1.3.rst, runs/release-2.1.rst).
Power and IR drop are read in the power window, the 1,000 packets over which
the bench measures throughput: 5202.662 to 7020.662 ns of the workload run
for `willemite_cls`, 5843.507 to 7661.507 ns for the derivative and 5354.941
to 7020.941 ns for the grade. The whole-run figures of the earlier releases
stand beside them (runs/release-1.4.rst). The flow's readings come from the
last stage's log of the same builds.

| Target | Limit | `willemite_cls` (layout of release 1.3) | `willemite_cls_d6` (layout of release 2.0) | `willemite_cls_d6_1200` (layout of release 2.1) |
|---|---|---|---|---|
| Clock | 1.1 GHz; the grade 1.2 GHz | 0.909 ns | 0.909 ns | 0.833 ns |
| Throughput, two-beat packets with one extension header | 550 Mpps or more; the grade 600 | 550.1 Mpps | 550.1 Mpps | 600.2 Mpps |
| Walker step and match, last beat to result with n extension headers | 3 + 5 (n + 1) + 8 cycles | 15, 20, 29 cycles for n = 0, 1, 3 (bounds 16, 21, 31) | 15, 20, 29 cycles | 15, 20, 29 cycles |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +33.9 ps | +29.9 ps | +29.2 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | SS +41.7 ps (removal +9.9 ps), FF +12.7 ps | SS +33.9 ps (removal +10.3 ps), FF +11.9 ps | SS +36.2 ps (removal +19.5 ps), FF +11.8 ps |
| Clock slew at the SRAM clock pins (flow, extracted) | within the clock slew bar (60 ps at TT) and the SRAM tables (227 ps) | SS 32.7 to 38.5 ps, TT 22.0 to 27.5 ps, FF 16.3 to 21.9 ps | | |
| Port budgets, late reading of the reference clock (sign-off) | every group >= 0 | worst +33.9 ps (resets), `s_axis_tready` +143.9 ps or more | worst +29.9 ps (stream inputs), `s_axis_tready` +53.7 ps | worst +29.2 ps (resets), every output +71.3 ps or more |
| Port budgets, early reading of the reference clock (flow) | every group >= 0 | worst +29.8 ps (resets), `s_axis_tready` +88.8 ps | worst +0.8 ps (`s_axis_tready`) | worst +23.4 ps (resets), `s_axis_tready` +36.6 ps |
| Reset window: reset-to-output setup in both readings, removal and recovery at the port synchronizers at SS and FF, `axil_clk` lead | all >= 0, lead <= 20 ps | met: setup +88.8 ps early, removal +9.9 ps, recovery +479.2 ps (worst of all synchronizers), lead 15.5 ps; core_rst_n at 0 holds both ports at 0 | met: setup +0.8 ps early, removal +28.2 ps, recovery +568.6 ps, lead 16.9 ps | met: setup +36.6 ps early, removal +19.5 ps, recovery +383.0 ps, lead 15.8 ps; core_rst_n at 0 holds both ports at 0 |
| Mean clock arrival against the level's previous layout, SS / TT / FF | within 10 ps, or the difference explained | against release 1.2: `core_clk` -0.8 / -0.9 / -0.3 ps, `axil_clk` +0.9 / +0.8 / +0.9 ps | | against the derivative: `core_clk` +19.4 / +15.5 / +13.2 ps, `axil_clk` +20.5 / +15.6 / +13.5 ps (integration notes) |
| Cells | 100,000 at most (planned 50,000) | 52,926 synthesized, 69,480 placed | 58,588 synthesized, 78,274 placed | 58,000 synthesized, 78,997 placed |
| SLVT share of cells | at most 32% | 2.7% | 3.9% | 8.9% |
| Outline, 2:1 with the long edge north, die area goal | 48,850 to 48,900 um², and 54,050 to 54,100 um² for both six-dimension levels | 312.66 x 156.33 um, 48,878 um²; ports, pins, order and outline of release 1.2 kept (frozen) | 328.86 x 164.43 um, 54,074 um² | the derivative's, 54,074 um²; ports, pins, order and outline unchanged (frozen) |
| Starting utilization | 48% (the grade 47.5 to 48.0%) | 47.9% | 47.9% | 47.8% |
| Static IR drop per rail in the power window, each SRAM at 3 mW or more | at most 2.5% | VDD 2.49%, VSS 2.49% (whole run: 2.11%, 2.14%) | VDD 2.16%, VSS 2.04% (whole run: 1.86%, 1.81%) | VDD 2.02%, VSS 2.05% (whole run: 1.82%, 1.85%) |
| Power at TT in the power window (estimate) | reported; `willemite_cls` at most 81% of release 1.2's in the same window, with each SRAM at its own power | 43.97 mW with each SRAM at its own power, against 45.08 mW (81% of release 1.2's 55.66 mW): SRAMs 23.6, clock tree and gates 4.4, registers 8.7, other logic 7.3 mW; 59.11 mW with the IR allowance | 61.19 mW | 65.92 mW |
| Power at TT on the whole workload run (estimate) | release 1.3 at most 40 mW with each SRAM at its own power | 23.64 mW (at most 40 mW); 50.45 mW with release 1.3's IR allowance; release 1.2: 49.24 mW | 53.4 mW | 57.5 mW |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.0%, M7 22.1% | M6 8.7%, M7 21.8% | M6 8.7%, M7 21.8% |
| Shapes on M8, M9 and their vias in the GDS | none | none | none | none |
| Scan: eight chains that shift | all eight | 1,870 or 1,871 flops and 92 | 2,105 flops (seven) and 92 | 2,105 flops (seven) and 92 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 29 of 30 (survivor: an SRAM gate held open), 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100%, branches 99.6% | lines 100%, branches 99.6% | lines 100%, branches 99.6% |

## Status

Release 1.4 is signed off at all three levels: the release run of commit
949810a gave SIGNOFF PASS for `willemite_cls`, `willemite_cls_d6` and
`willemite_cls_d6_1200` (runs/release-1.4.rst), after the first
clean-checkout run of e3fab48 had written the record (SIGNOFF PASS on each),
and the project's own checks and proofs pass on every layout. Release 1.4
changes no layout. Every level's power and IR checks read the power window,
which the project's own check holds to the workload's trace and to sustained
traffic. Release 1.3's IR allowance is set again from the window, and its
power goal stands at 81% of release 1.2's power in the same window
(45.08 mW), which every run of the level measures again through a
configuration of its own. Every level is within the 2.5% IR limit in the
window, so every level keeps its released layout. Only `SIGNOFF PASS` from
the machine's `signoff` command counts as signed off; the project needs that
command and the four tools that tools/README.rst names. Releases 1.3 (commit
0919e1c), 1.2 (c98d34e), 2.1 (d212032), 2.0 (5ab8cc3), 1.1 (7e53bd8) and 1.0
(8a1b68d) are the previous releases. Commits after 949810a add the release
record, this README and the documents of release 1.4.

Open, or resting on estimates:

- Sign-off's mutants leave one survivor in release 1.3: an SRAM gate's test
  input stuck at 1, which holds that gate open. The macro then ignores the
  extra edges, so no port shows it, and sign-off's bench may not reach
  inside the design. The project's gating assertion on the RTL and on the
  final netlist (own checks `sram_gating` and `sram_gating_final`) catches a
  gate held open, and is the test that answers it.
- Release 1.3's drop in the power window is 2.4923% on VDD and 2.4907% on
  VSS, 0.05 mV inside the 2.5% limit. Its rise over release 1.2 (1.86% in
  the same window) comes from its grid stage, which laid release 1.0's M6
  ties in place of the pairs that releases 1.1 and 1.2 have, and from the
  allowance on the two busy header-buffer SRAMs. A trial layout with release
  1.2's ties read 2.02% and 2.01% at the same current (run w14-trial,
  runs/2026-12-25-line-rate-power.rst); it is not released, since the plan
  keeps a layout that passes.
- The power figures rest on the SRAMs' typical views. The IR run counts each
  SRAM at 3 mW or more through an allowance per master set from release
  1.3's run in the window with 0.1 mW of margin, so the two busy
  header-buffer SRAMs count 5.2 mW; `make power-units` fails a level when the
  run leaves any SRAM below 3 mW.
- The new tree's latest register is 36 ps later than release 1.2's at SS,
  while the mean arrivals stay within 1 ps; the timing models show it
  (integration notes).
- Releases 1.2 and 1.3 and the grade each have one timing exception: setup
  from a falling `core_rst_n` through the port synchronizers' clears to
  `s_axis_tready` and `result_valid` is left out, since the pin's own gate
  has closed those ports by then. The reset window check proves that on the
  layout's netlist by constant propagation, and fails without it.
- The grade's mean clock arrivals are 13 to 21 ps later than the
  derivative's, against the 10 ps that would let a chip swap the grades
  without rebalancing its tree; the integration notes give the figures.
- The derivative passes the early reading of its reset window by 0.8 ps
  only.
- Sign-off's comparison of the final netlist with the RTL leaves 110 points
  (`willemite_cls`) and 116 points (both six-dimension levels) to random
  cycles: the interval SRAMs' address bits and the walker's length bits. The
  project's equivalence jobs prove every final netlist equal to the RTL with
  the registers free, so those points are proved at the SRAM pins and the
  outputs, and the length bits are not proved register by register.
- The derivative's view check accepts its model's input setup for
  `core_rst_n` 4.4 ps above the layout's at SS, on the safe side. The models
  with the pin reset gates leave out the synchronizers' clear arcs, which the
  model writer would otherwise count in the reset-to-port arcs.
- The placer put the final AND of both six-dimension levels in the middle
  channel of the south band, not at the centre as planned.
- The DRC deck ran on a sample of windows (103 of 512 for `willemite_cls`,
  113 of 561 for the six-dimension levels).
- The via stacks from the rails to M5 differ by up to 0.7% between VDD and
  VSS.
- In the record run the derivative's power-by-unit check read release 1.3's
  sign-off run, failed on its damaged copy for the wrong reason and stopped
  `make signoff` after the derivative's SIGNOFF PASS. The check now reads
  each level's own run (3a8173d), and was run again on the same sign-off run
  before the release run, which ran it as committed.

## Using it

    make ci                 # the test command: testbench, every level through placement, equivalence, early sign-off, checks
    make final              # willemite_cls, release 1.3's layout: synthesis to GDS in build/r13/final/
    make final LEVEL=willemite_cls_1_2  # releases 1.0 to 1.2 rebuilt and checked by checksum, release 1.2 in build/final/
    make final LEVEL=willemite_cls_d6   # the derivative to GDS in build/d6/final/
    make final LEVEL=willemite_cls_d6_1200   # the 1.2 GHz grade to GDS in build/d6_1200/final/
    make own-checks         # the targets that sign-off does not measure (LEVEL= as above)
    make views              # hand-off views and their check (LEVEL=willemite_cls_d6: named willemite_cls_d6, in build/d6/views/)
    make views-compare      # views of release 1.2 and 1.3, pins equal and mean clock arrivals within 10 ps, arc changes by port group
    make scope13 final-equiv   # release 1.3's RTL against release 1.2's description, and the final netlist against the RTL
    make sram-clock-report  # slew, driver delay and lead at each SRAM clock pin of the final layout, at SS, TT and FF
    make power-units        # power by unit from the level's sign-off run, each SRAM at its own power and in the IR run
    make check-power_window # the level's power window against the workload's trace, in sustained traffic
    make power-window-write # the trace's window written into the level's sign-off configuration
    make power-release12    # release 1.2's power and IR in the window, which release 1.3's power goal is set against
    make ir-maps ir-cause   # drop maps of each rail from the level's sign-off run (doc/ir), and the power around the worst point
    make sram-activity      # enabled share of every SRAM in the whole workload run, from the RTL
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
