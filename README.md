# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of 16-bit fields, one per
dimension, and matches it against 256 rules. The winning rule's action leaves
on a 64-bit result port, and the tables are written over AXI4-Lite. The block
is one flat level on ASAP7 with the metal stack cut to M1 to M7. Three levels
are built from the same RTL: `willemite_cls` at five dimensions and 1.1 GHz
(eleven SRAMs, 52,926 synthesized cells), whose layout is release 1.5's, a
metal-only ECO of release 1.3's layout (in which each SRAM is clocked through
a gate of its own) that lays release 1.2's paired M6 ties again; the
derivative `willemite_cls_d6` at six dimensions
and 1.1 GHz (twelve SRAMs, 58,588 cells), added in release 2.0; and its
1.2 GHz grade `willemite_cls_d6_1200` on the derivative's outline and pins
(58,000 cells), added in release 2.1. Since release 1.4 the power and static
IR drop of all three levels are signed off at line rate, over a window of the
workload in which the block takes back-to-back packets.

<img src="doc/layout_routed.png" alt="routed layout of release 1.5" width="560">

The routed layout of release 1.5: header-buffer SRAMs under the byte pins
along the north edge, the parse-graph SRAM between them, the action SRAM at
the east end and the five interval SRAMs along the south edge, in release
1.2's floorplan. The six-dimension levels are doc/layout_d6_routed.png and
doc/layout_d6_1200_routed.png.

## Targets and results

Figures from release 1.5, commit de9086e, whose `make signoff
SIGNOFF_ARGS=--release` from a clean checkout ran the whole sign-off of each
level under the release bars (run release-1.5), after the first
clean-checkout run of the ECO had written `willemite_cls`'s record rows
(run release-1.5-record). The six-dimension levels keep the layouts of
releases 2.0 and 2.1, rebuilt and checked by checksum, so their figures
repeat release 1.4's (runs/release-1.4.rst). Power and IR drop are read in
the power window, the 1,000 packets over which the bench measures throughput:
5202.662 to 7020.662 ns of the workload run for `willemite_cls`, 5843.507 to
7661.507 ns for the derivative and 5354.941 to 7020.941 ns for the grade.
Release 1.3's figures stand beside release 1.5's where they changed
(runs/2026-12-25-release-1.5-eco.rst), and the whole-run figures of the
earlier releases beside the line-rate ones (runs/release-1.4.rst). The flow's
readings come from the last stage's log of the same builds.

| Target | Limit | `willemite_cls` (layout of release 1.5) | `willemite_cls_d6` (layout of release 2.0) | `willemite_cls_d6_1200` (layout of release 2.1) |
|---|---|---|---|---|
| Clock | 1.1 GHz; the grade 1.2 GHz | 0.909 ns | 0.909 ns | 0.833 ns |
| Throughput, two-beat packets with one extension header | 550 Mpps or more; the grade 600 | 550.1 Mpps | 550.1 Mpps | 600.2 Mpps |
| Walker step and match, last beat to result with n extension headers | 3 + 5 (n + 1) + 8 cycles | 15, 20, 29 cycles for n = 0, 1, 3 (bounds 16, 21, 31) | 15, 20, 29 cycles | 15, 20, 29 cycles |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +23.4 ps (release 1.3: +33.9 ps) | +29.9 ps | +29.2 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | SS +37.7 ps (removal +17.0 ps), FF +5.9 ps (release 1.3: +12.7 ps) | SS +33.9 ps (removal +10.3 ps), FF +11.9 ps | SS +36.2 ps (removal +19.5 ps), FF +11.8 ps |
| Clock slew at the SRAM clock pins (flow, extracted) | within the clock slew bar (60 ps at TT) and the SRAM tables (227 ps) | SS 32.8 to 38.9 ps, TT 22.0 to 27.8 ps, FF 16.3 to 22.2 ps | | |
| SRAM clock lead on the registers' mean arrival at SS (flow, extracted) | release 1.3's 37 to 42 ps kept | 37.2 to 41.3 ps (release 1.3: 37.6 to 41.5 ps) | | |
| Port budgets, late reading of the reference clock (sign-off) | every group >= 0 | worst +23.4 ps (resets), `s_axis_tready` +126.5 ps | worst +29.9 ps (stream inputs), `s_axis_tready` +53.7 ps | worst +29.2 ps (resets), every output +71.3 ps or more |
| Port budgets, early reading of the reference clock (flow) | every group >= 0 | worst +16.5 ps (resets), `s_axis_tready` +70.4 ps | worst +0.8 ps (`s_axis_tready`) | worst +23.4 ps (resets), `s_axis_tready` +36.6 ps |
| Reset window: reset-to-output setup in both readings, removal and recovery at the port synchronizers at SS and FF, `axil_clk` lead | all >= 0, lead <= 20 ps | met: setup +70.4 ps early, removal +17.0 ps, recovery +472.7 ps (worst of all synchronizers), lead 14.8 ps; core_rst_n at 0 holds both ports at 0 | met: setup +0.8 ps early, removal +28.2 ps, recovery +568.6 ps, lead 16.9 ps | met: setup +36.6 ps early, removal +19.5 ps, recovery +383.0 ps, lead 15.8 ps; core_rst_n at 0 holds both ports at 0 |
| Mean clock arrival against the level's first release (and the previous layout), SS / TT / FF | within 10 ps, or the difference explained | against release 1.0: `core_clk` +4.1 / +4.0 / +4.6 ps, `axil_clk` +4.9 / +3.1 / +2.1 ps; against release 1.3: +0.5 / +1.2 / +1.8 ps and +0.6 / +0.4 / +0.3 ps (views) | | against the derivative: `core_clk` +19.4 / +15.5 / +13.2 ps, `axil_clk` +20.5 / +15.6 / +13.5 ps (integration notes) |
| Cells | 100,000 at most (planned 50,000) | 52,926 synthesized, 69,480 placed | 58,588 synthesized, 78,274 placed | 58,000 synthesized, 78,997 placed |
| SLVT share of cells | at most 32% | 2.7% | 3.9% | 8.9% |
| Outline, 2:1 with the long edge north, die area goal | 48,850 to 48,900 um², and 54,050 to 54,100 um² for both six-dimension levels | 312.66 x 156.33 um, 48,878 um²; ports, pins, order, outline, netlist, clock tree, placement and logic of release 1.3 kept, 18 trimmed clock buffers excepted (frozen) | 328.86 x 164.43 um, 54,074 um² | the derivative's, 54,074 um²; ports, pins, order and outline unchanged (frozen) |
| Starting utilization | 48% (the grade 47.5 to 48.0%) | 47.9% | 47.9% | 47.8% |
| Static IR drop per rail in the power window, each SRAM at 3 mW or more | at most 2.5%; release 1.5's goal 2.2% | VDD 1.98%, VSS 2.06% (release 1.3: 2.49%, 2.49%) | VDD 2.16%, VSS 2.04% (whole run: 1.86%, 1.81%) | VDD 2.02%, VSS 2.05% (whole run: 1.82%, 1.85%) |
| Power at TT in the power window (estimate) | reported; `willemite_cls` at most 81% of release 1.2's in the same window, with each SRAM at its own power | 44.01 mW with each SRAM at its own power, against 45.08 mW (81% of release 1.2's 55.66 mW; release 1.3: 43.97 mW); 59.15 mW with the IR allowance, lowest SRAM 3.10 mW in the IR run | 61.19 mW | 65.92 mW |
| Power at TT on the whole workload run (estimate) | release 1.3 at most 40 mW with each SRAM at its own power | release 1.3: 23.64 mW (at most 40 mW); 50.45 mW with release 1.3's IR allowance; release 1.2: 49.24 mW | 53.4 mW | 57.5 mW |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.6%, M7 22.1% | M6 8.7%, M7 21.8% | M6 8.7%, M7 21.8% |
| Shapes on M8, M9 and their vias in the GDS | none | none | none | none |
| Scan: eight chains that shift | all eight | 1,870 or 1,871 flops and 92 | 2,105 flops (seven) and 92 | 2,105 flops (seven) and 92 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 29 of 30 (survivor: an SRAM gate held open), 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100%, branches 99.6% | lines 100%, branches 99.6% | lines 100%, branches 99.6% |

## Status

Release 1.5 is signed off at all three levels: the release run of commit
de9086e gave SIGNOFF PASS for `willemite_cls`, `willemite_cls_d6` and
`willemite_cls_d6_1200` (runs/release-1.5.rst), after the first
clean-checkout run of 5460bb8 had written `willemite_cls`'s record
(SIGNOFF PASS), and the project's own checks and proofs pass on every layout.
Release 1.5 is a metal-only ECO of release 1.3's routed layout: release
1.2's paired M6 ties in place of release 1.0's, the nets in their way routed
again with the other clock wiring held, and 18 clock buffers moved to SLVT in
place. Its drop in the power window is 1.98% on VDD and 2.06% on VSS,
within the specification's 2.5% and the release's own goal of 2.2%, where
release 1.3 read 2.49% on both. Only `SIGNOFF PASS` from the machine's
`signoff` command counts as signed off; the project needs that command and
the four tools that tools/README.rst names. Releases 1.4 (commit 949810a),
1.3 (0919e1c), 1.2 (c98d34e), 2.1 (d212032), 2.0 (5ab8cc3), 1.1 (7e53bd8) and
1.0 (8a1b68d) are the previous releases. Commits after de9086e add the
release record, this README, the documents of release 1.5 and corrections to
the interface description. None of them changes the RTL, the constraints or
the layout.

Open, or resting on estimates:

- Sign-off's mutants leave one survivor in releases 1.3 and 1.5: an SRAM
  gate's test input stuck at 1, which holds that gate open. The macro then
  ignores the extra edges, so no port shows it, and sign-off's bench may not
  reach inside the design. The project's gating assertion on the RTL and on
  the final netlist (own checks `sram_gating` and `sram_gating_final`)
  catches a gate held open, and is the test that answers it.
- Release 1.5's rerouted nets took 10.5 ps of release 1.3's setup margin at
  SS (+23.4 ps left, on `core_rst_n` into the AXI4-Lite slave) and 6.8 ps of
  its hold margin at FF (+5.9 ps left, into a scan input), and the flow's
  early reading of the reset ports fell from +29.8 to +16.5 ps.
- At 78 places other metal lies inside the double spacing that the clock
  trunk's rule asks for, at vias and pin accesses that the held wiring's
  stand-ins did not widen; no sign-off check judges the rule, and the
  coupling is in the extracted timing.
- The power figures rest on the SRAMs' typical views. The IR run counts each
  SRAM at 3 mW or more through an allowance per master set from release
  1.3's run in the window with 0.1 mW of margin, so the two busy
  header-buffer SRAMs count 5.2 mW; `make power-units` fails a level when the
  run leaves any SRAM below 3 mW.
- The latest register of release 1.3's tree is 36 ps later than release
  1.2's at SS, and 46.6 ps in release 1.5's model, while the mean arrivals
  stay within 5 ps of release 1.0's; the timing models show it (integration
  notes).
- Release 1.3's root trim in its ECO stage takes a whole trunk level back to
  LVT where a swap did not help, which would also move buffers that were SLVT
  before; on release 1.5's layout it made the registers later. Release 1.3's
  scripts stay as they are, and release 1.5 uses a trim of its own.
- Releases 1.2, 1.3 and 1.5 and the grade each have one timing exception:
  setup from a falling `core_rst_n` through the port synchronizers' clears
  to `s_axis_tready` and `result_valid` is left out, since the pin's own
  gate has closed those ports by then. The reset window check proves that on
  the layout's netlist by constant propagation, and fails without it.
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
- flow/ties.tcl repeats the tie and blocked-net code of release 1.1's ECO
  script, which belongs to release 1.1's frozen stages and stays as it is.

## Using it

    make ci                 # the test command: testbench, every level through placement, equivalence, early sign-off, checks
    make final              # willemite_cls, release 1.5: release 1.3 rebuilt and checked, the tie ECO, GDS in build/r15/final/
    make final LEVEL=willemite_cls_1_3  # release 1.3 from synthesis, checked by checksum, in build/r13/final/
    make final LEVEL=willemite_cls_1_2  # releases 1.0 to 1.2 rebuilt and checked by checksum, release 1.2 in build/final/
    make final LEVEL=willemite_cls_d6   # the derivative to GDS in build/d6/final/
    make final LEVEL=willemite_cls_d6_1200   # the 1.2 GHz grade to GDS in build/d6_1200/final/
    make own-checks         # the targets that sign-off does not measure (LEVEL= as above)
    make views              # hand-off views and their check (LEVEL=willemite_cls_d6: named willemite_cls_d6, in build/d6/views/)
    make views-compare      # views of release 1.3 and 1.5, pins equal and mean clock arrivals within 10 ps, arc changes by port group
    make views-compare-first   # release 1.5's mean clock arrivals within 10 ps of release 1.0's, arc changes by port group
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
