Power and static IR at line rate, before any change
====================================================

Sign-off's power check read the whole workload run until release 1.3: 8,074
``core_clk`` cycles after the reset's release, of which the table upload takes
the first 5,220 and the drain the last few hundred. We now give each level's
``[power]`` table a window, the 1,000 packets over which the bench measures
throughput, and ran sign-off's power and IR checks with it on every released
layout, and on release 1.2's rebuilt layout through a configuration of its own
(``signoff/willemite_cls_1_2.toml``). These were partial runs
(``signoff run ... --only power,ir --out ...``) from the working tree at
commit d31edc4 with the changes of 9a05f22 and c2cc3ac, on layouts whose DEF
and netlist checksums match the releases.

The window
----------

The trace of the workload run on the RTL (``tb/power_window_bind.sv``, one line
a ``core_clk`` cycle) gives the first beats of packets 198 and 1198, and
``scripts/power_window.py`` turns their cycles into times at the level's period
and writes them into the configuration. ``make check-power_window`` then reads
the same trace:

.. list-table::
   :header-rows: 1

   * - Level
     - Cycles after the reset's release
     - Window (ns)
     - Stream beats
     - Results
     - AXI4-Lite busy
   * - ``willemite_cls`` (and release 1.2)
     - 5,711 to 7,711
     - 5202.662 to 7020.662
     - 100.0%
     - 50.0%
     - 0 cycles
   * - ``willemite_cls_d6``
     - 6,416 to 8,416
     - 5843.507 to 7661.507
     - 100.0%
     - 50.1%
     - 0 cycles
   * - ``willemite_cls_d6_1200``
     - 6,416 to 8,416
     - 5354.941 to 7020.941
     - 100.0%
     - 50.1%
     - 0 cycles

The damaged copy, with the window moved to 1,000 cycles after the reset's
release, fails on every level (stream beats 0.0%, results 0.0%, AXI4-Lite busy
in 908 to 917 cycles), and the comparison with the trace fails on it too.
Sign-off's power check gave the activity of 95% of the pins in the window on
every level (``note: activity is counted from 5202.66 to 7020.66 ns of the
run's 7361.74``), so the fallback to the whole traffic was not needed.

Figures before any change
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - ``power_mw``
     - VDD drop
     - VSS drop
     - Worst points
   * - w12-window
     - release 1.2
     - 55.659
     - 1.86% (13.0 mV)
     - 1.83% (12.8 mV)
     - parse-graph SRAM pin (92.3, 72.6) on both
   * - w13-window
     - release 1.3, release 1.3's allowance (2.48, 2.55, 1.94 mW)
     - 70.777
     - 3.21% (22.5 mV)
     - 3.19% (22.3 mV)
     - parse-graph SRAM pin on both
   * - w13b-window
     - release 1.3, allowance set again (1.49, 1.72, 0.01 mW)
     - 59.107
     - 2.49% (17.4 mV)
     - 2.49% (17.4 mV)
     - ``_071757_`` (103.1, 90.5), ``sram_clock11028`` (81.3, 84.2)
   * - d6-window
     - release 2.0
     - 61.190
     - 2.16% (15.2 mV)
     - 2.04% (14.3 mV)
     - ``clkbuf_2_1__f_core_clk`` (102.1, 88.3), parse-graph SRAM pin
   * - grade-window
     - release 2.1
     - 65.920
     - 2.02% (14.1 mV)
     - 2.05% (14.4 mV)
     - parse-graph SRAM pin on both

On the whole run the same layouts read 49.24 mW (1.2), 50.45 mW (1.3),
53.4 mW (2.0) and 57.5 mW (2.1), and drops of 1.71/1.69%, 2.11/2.14%,
1.86/1.81% and 1.82/1.85% (their release runs).

The allowance. Release 1.3 had been given 3 mW less its lowest instance of
each master on the whole run, plus 0.1 mW. In the window the SRAMs are far
busier: run w13-window's instance list has the lowest 64x256 SRAM (an interval
SRAM) at 1.612 mW, the action SRAM at 1.388 mW and the parse graph at
3.094 mW, so the old allowance drew every 64x256 SRAM at 4.1 mW or more and
put the drop at 3.2%. The allowance is now 3.1 mW less the lowest instance of
each master, 1.49, 1.72 and 0.01 mW. ``make power-units`` on run w13b-window
gives the lowest SRAM at 3.102 mW in the IR run and its damaged copy fails,
and on the six-dimension levels, which clock their SRAMs at every edge, the
lowest is 3.098 mW (derivative) and 3.369 mW (grade).

The power goal. Release 1.3's ``sram_own_power_mw`` (``power_mw`` less the
allowance) reads 43.97 mW in the window, against 81% of release 1.2's
55.659 mW, 45.08 mW. By unit (``make power-units``): header-buffer SRAMs
11.01, interval SRAMs 8.07, parse graph 3.09, action SRAM 1.39, clock tree
4.23, clock gates 0.16, registers 8.68 and other logic 7.34 mW. Release 1.2 in
the same window: 13.52, 15.47, 3.10, 3.13, 4.44, 0.02, 8.70 and 7.29 mW.

Why release 1.3's drop rose over release 1.2's
----------------------------------------------

The maps (doc/ir/willemite_cls_1_2_VDD.png and doc/ir/willemite_cls_VDD.png,
``make ir-maps``) show the same shape in both layouts: the drop is deepest in
the middle band between the parse-graph SRAM and the header-buffer pair above
it, west of the die's centre, and shallow in the east half. In release 1.3 the
whole map is 2 to 5 mV deeper, and the east end (action SRAM) is 1.9 mV deeper
although the same 3.1 mW is drawn there. ``make ir-cause`` gives the worst drop
in 20 um bands across the die (VDD, mV):

.. code-block:: text

   x (um)    0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300
   1.2     8.3  8.4 10.9 12.3 13.0 12.1 10.0  8.8  8.6  8.2  6.5  5.2  4.8  5.1  6.9 10.5
   1.3    11.2 12.3 14.4 16.3 17.1 17.4 15.2 15.6 14.5 12.8 10.2  8.3  6.9  6.3  8.5 12.4

Two differences explain it.

1. The grid. Release 1.1's ECO had paired the M6 ties, each VSS tie nine
   tracks (0.576 um) north of its VDD tie, fifteen pairs with the outermost
   about 2 um from the north and south edges, and release 1.2 kept them.
   Release 1.3's grid stage ran the level's grid script with its defaults,
   which lay release 1.0's ties: fourteen a rail, each VSS tie half a pitch
   (5.44 um) north of its VDD tie, the first VDD tie 5.5 um from the south
   edge and the last 9.4 um from the north edge, and the VSS ties 10.9 and
   4.0 um from them. The M7 straps are fed at the edges and reach M5 only
   through the ties, so on one rail or the other the current runs 4 to 11 um
   along M7 alone before it is shared. The DEFs show it: 30 M6 ties, 2,220 M5 to
   M6 vias and 1,470 M6 to M7 vias in release 1.2, and 28, 2,072 and 1,372 in
   release 1.3. The floorplan
   check holds the grid's balance between the rails and not the ties' offsets,
   so it passed.
2. The current around the worst point. The allowance is one figure per master,
   so the two busy header-buffer SRAMs (``srams[1]`` and ``srams[3]``, 3.68 and
   3.78 mW of their own) count 5.17 and 5.27 mW in the IR run, against 3.27
   and 3.41 mW in release 1.2. ``srams[1]`` stands right above the VDD worst
   point, at x 94.9 to 130 um. The cells within 20 um of each worst point draw
   about the same in both layouts (0.4 to 1.2 mW), and the whole IR run draws
   59.11 mW against 55.66 mW.

A trial layout tells the two apart: release 1.3's RTL and settings with the
paired ties of release 1.2 (``m6_pair_tracks 9``, ``m6_tie_pairs 15`` in the
level's settings; the grid stage then chose the first tie at 1.744 um, as in
release 1.2), built through the ECO stage in build/r14 and run through the same
power and IR checks (run w14-trial), drew 59.117 mW and dropped 2.02% on VDD
and 2.01% on VSS. The ties therefore account for 0.47 of a point, and the
higher current for the remaining 0.16 over release 1.2's 1.86%. The trial
layout was not signed off further: its flow read setup +23.6 ps and hold
+8.0 ps at SS, and its clock tree needed one change to the root trim (the tree
stage had left an RVT delay buffer at the root, which the trim's move to SLVT
passed by; with a move from RVT to LVT allowed, the mean ``core_clk`` arrival
came to 329.4 ps against 329.2).

What follows
------------

Every level is at or under 2.5% in the window: release 1.3 at 2.4923% and
2.4907%, the derivative at 2.16% and the grade at 2.05%. The plan keeps the
layout of a level that passes, so no level gets a new layout, and release 1.4
is the sign-off of the three released layouts in the window. Release 1.3's
margin is 0.05 mV, and the trial shows where 0.47 of a point lies if the chip
needs more: release 1.2's M6 ties in a new layout.

Not run: the whole-run drop maps are not committed (the whole-run figures are
those of the release runs), and the trial layout had no sign-off beyond power
and IR.
