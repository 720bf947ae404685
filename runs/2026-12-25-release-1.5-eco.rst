Release 1.5 tie ECO
===================

Release 1.5 lays release 1.2's paired M6 ties on release 1.3's routed layout
of ``willemite_cls``. This record covers the working build (run r15-eco,
commits 04ad5e5 to 5460bb8, build/ in the working checkout, 8 threads): three
routing attempts on a copy of release 1.3's final DEF, the tie ECO stage as
``make`` runs it, the views comparisons and a whole sign-off run of the level.
The release runs are in runs/release-1.5.rst.

Release 1.3 rebuilt
-------------------

Release 1.3's settings moved to ``flow/levels/willemite_cls_1_3.tcl`` and its
make file to ``willemite_cls_1_3.mk``, with the same build folder
(build/r13). ``make final-checksums LEVEL=willemite_cls_1_3`` from synthesis
gave release 1.3's final DEF and netlist again::

  build/r13/final/willemite_cls.def: OK
  build/r13/final/willemite_cls.v: OK

Ties
----

The level's grid stage, with ``m6_pair_tracks`` 9 and ``m6_tie_pairs`` 15,
lays the pairs on release 1.3's floorplan, and the ECO takes the centres
from its DEF::

  tie_eco: grid stage ties, 15 pairs, first VDD tie at 1.744 um, VSS 9 tracks north
  tie_eco: VDD 15 M6 ties (release 1.3: 14), 1845 vias
  tie_eco: VSS 15 M6 ties (release 1.3: 14), 1845 vias
  tie_eco: 2426 signal nets on M6 in the way of the new ties, 112 of them clock nets
  tie_eco: 986 clock nets held as special wiring, 84110 shapes

The centres equal those of release 1.2's final DEF and of the trial w14's
grid stage. A fresh placement of the level (``make place check``) reads the
same grid: 15 M6 straps, 1,110 M5-M6 and 735 M6-M7 vias a rail, M6 at 8.6% and
M7 at 22.1% of the tracks.

Routing
-------

Three attempts on the same copy, each read from the DEF with the ties
laid and 2,426 nets unrouted:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Held clock nets
     - Global route
     - Router violations
     - ``core_clk`` mean at SS
   * - b
     - 986, at their own size
     - full capacity
     - 123, at the parse-graph SRAM's pin edge
     - not timed
   * - c
     - 986, at their own size
     - the routing stage's adjustment (0.25)
     - 0
     - 338.2 ps (release 1.3: 330.2)
   * - d, the stage
     - 986, trunk nets one unit wider on M4 to M7
     - the routing stage's adjustment (0.25)
     - 987, every one on a held stand-in; 2 in the finished layout
     - 333.3 ps before the trims, 330.7 after

In attempt b the global router, without the routing stage's layer
adjustment, left 61 gcell edges over capacity, and the router stopped after
32 rounds with 62 shorts, 28 end-of-line keep-outs and 21 cut spacings on M6,
V5 and V6, all between x = 80 and 100 um, y = 60 and 110 um, over the
parse-graph SRAM's west edge ("more nets than tracks"). With the adjustment
the same route was clean in seconds.

Attempt c moved every register about 8 ps later at SS, the held nets as
much as the rerouted ones. The held nets' wires had not changed, but their
capacitance had: a trunk net (``clknet_2_0__f_core_clk``) went from 18.9 to
22.7 fF of wire. Release 1.3's trunk nets carry the tree's non-default rule
(double spacing), which a special net loses, so the router had put the
rerouted neighbours on the next tracks. Drawing the held trunk shapes one
unit wider brings the wide spacing (72 nm) into force around them, which on
M6 and M7 keeps a neighbour exactly where the rule would (on M4 and M5 one
track further). Attempt d left 3.1 ps: the held leaf nets' wires gained 2
to 10% of capacitance from the changed neighbours, and 65 rerouted nets
above the leaves, the root net among them, added their share.

The stand-ins are not the wiring that the layout keeps, so the router's own
count in the routing session (987) is of them; the stage splits it and the
finished layout is checked again after the splice::

  tie_eco: 987 violations after detailed routing, 987 of them on held stand-ins
  splice: 986 held nets' wiring from build/r15/release13/willemite_cls.def, 2 special nets left
  splice: all 986 held nets as in the start DEF, 3403 other nets changed
  tie_eco: 2 violations in the layout
  release-1.3: 2 violations in the layout

The two are where the parse-graph SRAM's M4 rails meet the middle
header-buffer SRAM's, as in release 1.3. The router also notes 78 places where
other metal lies inside the double spacing of a trunk net (first
``clknet_3_0__f_core_clk``), none in release 1.3: the stand-ins keep the
rule's distance on M4 to M7 but not at vias and pin accesses. The comparison
of the finished layout with the start was seen to fail on the routing
session's DEF, where the held nets carry no wiring of their own::

  splice: 986 held nets differ from the start, first _015598_

Clock trims
-----------

After the splice the stage times the layout on extracted wires at SS, TT and
FF and trims, in place::

  tie_eco: core_clk mean 333.3 to 330.7 ps at slow against 330.2, level 7 of the trunk to SLVT
  tie_eco: SRAM clock lead g_dimension[4].u_dimension.u_interval_memory.u_macro 41.3 to 41.3 ps at slow, no buffer moved
  tie_eco: SRAM clock lead u_walker.u_graph.u_macro 37.2 to 37.2 ps at slow, no buffer moved

Three earlier versions of the trim, on the same routed layout, missed:

- Release 1.3's own procedure swaps whole trunk levels from the root down and
  takes a level back to LVT where the swap did not help. The root's delay
  buffers are SLVT already, so it put one of them to LVT: mean 336.3 ps.
- One level at a time from the root, either way, each kept where it came
  nearer: 32 buffers moved and the mean stopped at 332.3 ps.
- The first level that lands within 1 ps, then each SRAM's branch one
  threshold at a time: level 6 took the mean to 329.5 ps but moved most
  SRAMs earlier with it (leads of 40.3 to 47.2 ps), and nine branch moves
  left ``g_dimension[1]``'s SRAM at 45.5 ps, whose one branch buffer is RVT
  already.

Leaving out the buffers above any SRAM made the registers move against the
SRAMs. The first level that then lands within 1 ps moved 18 buffers from LVT
to SLVT (``clkbuf_5_0_0_core_clk`` to ``clkbuf_5_9_0_core_clk`` and
``clkbuf_leaf_3_core_clk`` to ``clkbuf_leaf_10_core_clk``), and every SRAM
lead came back within 37 to 42 ps without a move of its own.

Sign-off
--------

``make prepare-willemite_cls`` and ``make level-signoff`` in the working
build (run r15-eco, commit 5460bb8) gave::

  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults
  drop/VDD  1.976 % (at most 2.5), 13.8 mV at load_slew8857 (103.005, 85.05)
  drop/VSS  2.059 % (at most 2.5), 14.4 mV at sram_clock11028 (81.27, 84.24)
  goals     ir_drop_pct 2.059 (at most 2.2), sram_own_power_mw 44.01 (at most 45.08)
  frozen    9 of 9 items passed: ports, pins, pin_order, outline, netlist, clock_tree,
            placement, logic 0 changes; 0 frozen.except names that match no change
  power_units  44.01 mW with the SRAMs at their own power (at most 45.08), lowest SRAM 3.102 mW in the IR run

The first preparation stopped at the final netlist's equivalence job, which
ended INCONCLUSIVE after 1,200 s: the level takes its synthesis from release
1.3's folder, and the job named hints under its own folder, where there were
none. The job now reads a copy of those hints, and proved the netlist
EQUIVALENT in 10 s.

Views
-----

``make views-compare`` built the hand-off views of release 1.5 (GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, SDC) and of release 1.3 from its
own level, and ``make views-compare-first`` those of release 1.0 from the
releases' chain, all in the same build::

  views   797 ports, 3 corners, pass
  compare  pins equal, obstructions differ on 0 layers, 4690 of 4794 arc figures changed, the most setup scan_in[6] SS by +25.2 ps, 0 of 6 mean clock arrivals beyond 10 ps, pass
  compare  pins equal, obstructions differ on 0 layers, 4792 of 4794 arc figures changed, the most setup s_axil_rready SS by -198.4 ps, 0 of 6 mean clock arrivals beyond 10 ps, pass

The first line of each comparison is against release 1.3, the second
against release 1.0 (mean arrivals in the integration notes, *Changes from
release 1.3*). The largest arc change against release 1.3 in each group is
at most 25.2 ps (``scan_in[6]`` setup, whose net was routed again), and
``s_axil_rdata[27]``'s clock-to-output grew by 23.1 ps at SS; every group's
mean moved 2.3 ps or less, but the resets (5.8 ps) and the clock insertion.
``make views-damaged views-compare-damaged views-compare-arrivals-damaged``
failed as it must on the moved pin and the moved arrival, and the first
release's comparison, run by hand on the same moved arrival, failed too::

  fault  axil_clk SS mean arrival 19.9 ps later in release-1.5 than in release-1.0

Release 1.3 against release 1.5
-------------------------------

Sign-off's figures from run release-1.3 (runs/release-1.3.rst) and r15-eco,
the line-rate power and IR of release 1.3 from run release-1.4, and the
flow's figures from the ECO stage's timing of both layouts in the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Setup WNS at SS, sign-off
     - +33.9 ps
     - +23.4 ps (``core_rst_n`` into the AXI4-Lite slave)
   * - Setup WNS at SS, TT and FF, flow
     - +29.8, +123.3, +144.8 ps
     - +10.0, +106.6, +129.4 ps
   * - Hold WNS at SS (data and removal) and FF, sign-off
     - +41.7 and +9.9 ps, +12.7 ps
     - +37.7 and +17.0 ps, +5.9 ps
   * - Hold WNS at SS, TT and FF, flow
     - +10.6, +22.2, +13.6 ps
     - +16.7, +21.7, +6.6 ps
   * - Removal and recovery at the port synchronizers at SS and FF, flow
     - +10.6 and +492.9 ps, +29.9 and +578.7 ps
     - +16.7 and +484.4 ps, +37.0 and +575.3 ps
   * - Port budgets, sign-off (late reading), worst group
     - +33.9 ps (resets)
     - +23.4 ps (resets)
   * - Port budgets, flow (early reading), worst group and ``s_axis_tready``
     - +29.8 ps (resets), +88.8 ps
     - +16.5 ps (resets), +70.4 ps
   * - Reset window, flow: setup to ``s_axis_tready`` and ``result_valid``
       at SS; ``core_rst_n`` at 0 closes both
     - +88.8 and +128.2 ps; 0 and 0
     - +70.4 and +109.3 ps; 0 and 0
   * - ``axil_clk`` lead at SS and FF, flow and sign-off
     - 16.9 and 15.8 ps, 15.5 and 15.5 ps
     - 16.7 and 17.2 ps, 14.8 and 16.5 ps
   * - SRAM clock leads at SS, flow
     - 37.6 to 41.5 ps
     - 37.2 to 41.3 ps
   * - Slew at the SRAM clock pins at SS, flow
     - 32.7 to 38.5 ps
     - 32.8 to 38.9 ps
   * - ``scan_en`` tree, worst slew with the enable free, flow; sign-off's
       worst slew at SS
     - 293.3 ps; not recorded
     - 296.1 ps; 289.4 ps (at most 320)
   * - Shift hold at SS and FF, flow
     - +10.6, +13.6 ps
     - +16.7, +6.6 ps
   * - Mean clock arrival at SS, TT and FF, sign-off, ``core_clk``
     - 327.7, 246.5, 201.4 ps
     - 328.0, 247.5, 203.0 ps
   * - Mean clock arrival at SS, TT and FF, sign-off, ``axil_clk``
     - 312.2, 232.3, 185.9 ps
     - 313.1, 233.0, 186.5 ps
   * - SLVT share; cells placed
     - 2.7%; 69,480
     - 2.7%; 69,480
   * - Grid share of M6 and M7
     - 8.0%, 22.1%
     - 8.6%, 22.1%
   * - IR drop in the power window, VDD and VSS
     - 2.49%, 2.49%
     - 1.98%, 2.06%
   * - ``power_mw`` in the window; with each SRAM at its own power (goal
       45.08 mW); lowest SRAM in the IR run
     - 59.107 mW; 43.97 mW; 3.102 mW
     - 59.154 mW; 44.01 mW; 3.102 mW
   * - Shapes on M8, M9, V7, V8; DRC; LVS
     - none; pass; pass
     - none; pass; pass
   * - Scan chains
     - 1,870 or 1,871 and 92
     - 1,870 or 1,871 and 92
   * - Throughput
     - 550.1 Mpps
     - 550.1 Mpps
   * - Wire length; nets changed by the ECO (sign-off)
     - 771,790 um
     - 764,029 um; 3,405

The setup margin at SS fell by 10.5 ps and the hold margin at FF by 6.8 ps,
both still positive at sign-off with the full uncertainty and OCV. The flow's
early reading of the reset port group fell from +29.8 to +16.5 ps.

What failed or went unchecked
-----------------------------

- The first two routing attempts and the first three trims, above.
- The first preparation's equivalence job (hints), above.
- 78 places where other metal sits inside a trunk net's double spacing,
  which no sign-off check judges; their coupling is in the extracted timing.
- The clock trims were judged at SS only. TT and FF follow (the mean moved
  +1.2 and +1.8 ps against release 1.3, within the views' 10 ps).
- Release 1.3's sign-off figures at TT, and its ``scan_en`` tree's slew in
  sign-off, were not in its record; the flow's readings of both layouts
  stand in for them.
