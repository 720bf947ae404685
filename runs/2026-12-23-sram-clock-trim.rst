SRAM clock leads on extracted wires
===================================

The plan hangs every SRAM clock about 40 ps ahead of the registers' mean
arrival. The tree stage sets this on placement estimates, and there all
eleven SRAMs were within 12 ps of the target. The routed wires then moved the
registers' mean from 344 to 320 ps at SS and the SRAM clocks by different
amounts, so on the layout of run 9 of the first route the leads spread over
28 to 77 ps at SS::

  extracted slow core_clk: 13101 registers, arrival 309.0 to 341.2, mean 320.3 ps
  extracted slow SRAM clocks: 243.7 261.3 264.8 267.1 267.7 272.0 279.2 282.2 283.0 289.0 292.5 ps

The SRAM of g_dimension[0] at 77 ps gave away setup on its inputs, and the
header-buffer SRAM at 28 ps took hold buffers on its inputs. The spread
appears already at global route, so the fix belongs where the wires are
final.

Fix
---

The ECO stage (flow/eco.tcl, commit fed3d3b) now sets each SRAM back to the
lead on extracted wires, right after the axil_clk trim and before the repair.
A miss of 13 ps or more gets an LVT delay buffer at the top of the SRAM's
branch (18 to 24 ps at SS). A smaller miss is taken up by moving one buffer of
the branch at a time to RVT, which makes it 7 to 9 ps later, or to SLVT,
4 to 5 ps earlier, kept only where it brings the SRAM nearer the lead. The
step sizes were measured on the routed database before the change was made.
The repair and the incremental route that follow see the new branches.

::

  SRAM clock lead: g_dimension\[0\]...u_macro 76.6 to 36.2 ps at slow, 1 delay buffers added, 2 buffers to another threshold
  SRAM clock lead: u_header_buffer.srams\[2\]...u_macro 28.0 to 37.4 ps at slow, 0 delay buffers added, 2 buffers to another threshold
  eco: 1982 cells new, resized or moved, 3956 nets to route again
  eco: 0 violations after detailed routing

Results
-------

``make final`` from the floorplan on commit fed3d3b, 8 threads, then the whole
``signoff run signoff/willemite_cls.toml --record`` on that layout (19 minutes,
SIGNOFF PASS, 28 passed). Figures at SS unless marked, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - first route, run 9
     - with the trim
   * - SRAM clock leads, SS
     - 27.8 to 76.6
     - 36.1 to 45.2
   * - SRAM clock leads, FF
     - 13.6 to 38.4
     - 16.7 to 33.1
   * - flow setup WNS, extracted
     - -14.1
     - -9.2
   * - sign-off setup WNS (result_ready to result_data[60])
     - +8.3
     - +5.0
   * - sign-off hold WNS, SS / FF
     - +30.0 / +12.7
     - +43.2 / +12.7
   * - cell area, um2
     - 10,524
     - 10,542
   * - IR drop VDD / VSS
     - 1.53% / 1.86%
     - 1.53% / 1.86%

The worst sign-off path is still the result_ready input budget into the
result skid buffer, 3.3 ps tighter than before because the register pin that
the budget counts from moved with the tree. ``make own-checks`` on the same
layout passes every check (SLVT 4.6% of 70,457 cells, M6 8.3%, M7 23.4%).

Not changed
-----------

The flow's own timer still reads the reset assertion into s_axis_tready short
(-9.2 ps with both corners loaded, -8.1 ps in a session with SS alone), where
sign-off reads +47.4 ps. The trim aims at SS only, and the FF leads come out
at about half the SS ones, as the tree's own delays do.

Flow and sign-off on the output budgets
---------------------------------------

The first route's record put the difference on s_axis_tready down to the
flow timing two corners at once. A session with SS alone reads -8.1 ps, so
that was not the cause. We timed the path once more in the layout tool with
SS alone and sign-off's own SPEF (-8.8 ps), and in OpenROAD on sign-off's
exported database with the same SPEF and constraints (+47.4 ps, as sign-off).
Both pick a reference pin whose midway clock arrival is the mean, 317 ps. The
launch side counts from the late arrival of the axil_clk reference pin in both
timers (321 ps). On the capture side, the flow's timer takes the reference
pin's early arrival (292 ps) and OpenROAD its late one (344 ps)::

  flow:      1201.03  ^ u_result_out.result_data[19]$_SDFFE_PP0P_/CLK   (early 292.03)
  OpenROAD:  1253.10  ^ u_extractor.contexts[12].key_q[23]$_DFF_P_/CLK  (late 344.10)

So every output budget reads about 50 ps tighter in the flow than at
sign-off, and the flow's repair works on those paths with that much in
hand. Sign-off's reading is the one that counts.

VSS drop
--------

The VSS drop has stayed about a fifth above the VDD one since the first
sign-off run, both worst at the parse-graph SRAM. Counting the supply vias of
this layout by net gives a likely cause. The VSS straps sit half a pitch east
or north of the VDD ones, and with a core 155.25 um high and 311.58 um wide
that leaves VSS one M6 tie (14 against 15) and one M5 strap (62 against 63)
short. Over the parse-graph SRAM, VSS has 8 M6-to-M7 vias where VDD has 12.

.. list-table::
   :header-rows: 1

   * - Vias
     - VDD
     - VSS
   * - M6 to M7, whole block
     - 780
     - 728
   * - M5 to M6, whole block
     - 945
     - 868
   * - M6 to M7 over the parse-graph SRAM
     - 12
     - 8

The grid was not changed, since both rails pass with margin. No run with the
strap phases moved was made, so the cause is not confirmed.
