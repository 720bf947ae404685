Closure under the frozen outline
================================

After the first signed-off layout (commit 7a473a6), three things were still
loose: the floorplan derived the die from the netlist on every run, the VSS
grid had fewer straps and vias than the VDD grid and dropped more, and the
port budget of ``s_axis_tready`` passed at sign-off but not in the flow's own
timer. The layout figures below come from ``make final`` on commit 390dcb7 and
from the whole sign-off run on that layout (run closure-1 in the table of
runs, not recorded: every check passed but the record check, because the
setup figure moved from 5.0 to 38.1 ps). The clean-checkout run that recorded
them is in the release record.

Fixed outline
-------------

The die (312.66 x 156.33 um) and core (311.58 x 155.25 um) are now settings,
so a netlist change cannot move them. The floorplan prints the utilization
that the netlist gives on that outline, 47.9%, and the floorplan check holds
it to 48% within a point.

Power grid
----------

The VDD straps started on a track near the west and south core edges and the
VSS ones half a pitch on, so VSS ran out of room one strap early on M5 and one
tie early on M6. Over an SRAM the counts differed as well, because a 33.25 um
SRAM spans 6.66 M5 pitches of 4.992 um: with the strap widths and no strap
partly over the SRAM's edge, one rail always had one more strap over it.

The offsets are now centred so that both rails have the same number of
straps. M5 moved to a 4.224 um pitch (0.504 um wide, still 12% per rail) and
M7 to 6.4 um (0.544 um, 8.5% per rail), pitches at which an SRAM holds an
even number of straps at many places. The floorplan moves each SRAM by the
least amount, 0 to 2.85 um, to such a place, and the grid stage chooses the
M6 offset at which the ties also balance over every SRAM. Rows now stop
2.2 um above and below the SRAMs, which makes the two rails' M1 and M2 rails
equally long (56,260 and 56,265 um, against 56,594 and 56,403 before). The
floorplan check counts straps, ties and grid vias per rail across the core
and over each SRAM (item ``grid_balance``), and CI sees it fail on a copy with
one VSS M5 strap removed::

  PASS grid_balance           each rail: strap M5 74, strap M6 14, strap M7 49, via M5 1036, via M6 686; the same over 11 SRAMs
  INFO rail_vias              VDD/VSS vias by bottom layer: M1 828/828, M2 13251/13156, M3 13251/13156, M4 17790/17756
  strap: FAIL grid_balance           1 differences, first: strap M5 core: VDD 74, VSS 73

.. list-table::
   :header-rows: 1

   * - Per rail, VDD / VSS
     - 7a473a6 (signoff-4)
     - 390dcb7
   * - M5 straps
     - 63 / 62
     - 74 / 74
   * - M6 ties
     - 15 / 14
     - 14 / 14
   * - M7 straps (pin shapes)
     - 52 / 52 (104 / 104)
     - 49 / 49 (98 / 98)
   * - M5 to M6 vias
     - 945 / 868
     - 1,036 / 1,036
   * - M6 to M7 vias
     - 780 / 728
     - 686 / 686
   * - M6 to M7 vias over the parse-graph SRAM
     - 12 / 8
     - equal
   * - Rail via stacks to M5 (M2 cuts)
     - not counted
     - 13,251 / 13,156
   * - M6 and M7 track shares
     - 8.3%, 23.4%
     - 8.0%, 22.1%
   * - Static IR drop
     - 1.53% / 1.86%
     - 2.07% / 2.20%
   * - Worst point
     - parse-graph SRAM / parse-graph SRAM
     - parse-graph SRAM (92.3, 72.6) / SRAM clock buffer (80.9, 59.4)

Both drops rose, by about a third. The balanced grid has three M7 straps
fewer per rail (the 6.4 um pitch), which the sheet estimate of the
specification puts at only 3% more drop, and 686 M6-to-M7 vias per rail where
VDD had 780, so the current has fewer ways down from M7. The fewer vias are
the likely cause, and no run has confirmed it. Both rails still pass the 2.5%
limit, with 0.3 to 0.4 points to spare.

VSS still drops 0.13 points more than VDD, down from 0.33. The drop maps of
the release run, compared cell by cell (the VSS drop less the VDD drop at the
same cell, averaged over 10 um rows), show where:

.. list-table::
   :header-rows: 1

   * - y (um)
     - 0
     - 20
     - 40
     - 60
     - 80
     - 100
     - 120
     - 140
     - 150
   * - VSS less VDD (mV)
     - +1.96
     - +0.99
     - +0.91
     - +0.75
     - +0.20
     - -0.18
     - -0.54
     - -1.19
     - -2.17

VSS drops more in the south half and VDD in the north half, by the same
amount at either edge. That follows the phase of the M6 ties: the first tie
from the south edge is a VDD one (5.5 um in) and the first VSS one stands half
a pitch further north (10.9 um), while at the north edge the last tie is a
VSS one. Current from the south strap ends therefore reaches M5 sooner on
VDD, and from the north ends sooner on VSS. The parse-graph SRAM, where both
rails peak, sits south of the core's middle (y 52 to 94 um against 78 um), so
there VSS has the longer way down and the higher drop. The straps, ties and
vias are equal in number, so the balance of counts could not remove this; it
would take VDD and VSS ties side by side instead of half a pitch apart. No
strap was widened.

A trial run confirmed it (run ties-paired in the table of runs). In a copy of
release 1.0 whose only change put each VSS tie 0.3 um north of its VDD tie
(``-spacing 0.3`` on M6 in flow/grid.tcl), ``make final`` and
``signoff run --only ir`` gave:

.. list-table::
   :header-rows: 1

   * - M6 ties
     - VDD drop
     - VSS drop
     - VSS less VDD at y = 0 and 150 um
   * - half a pitch apart (release 1.0)
     - 2.07%, parse-graph SRAM
     - 2.20%, SRAM clock buffer
     - +1.96 mV, -2.17 mV
   * - side by side (trial)
     - 2.07%, parse-graph SRAM
     - 2.04%, parse-graph SRAM
     - +0.16 mV, -0.27 mV

With the ties side by side the two rails drop alike and VSS no longer peaks
above VDD. The trial was not taken into release 1.0, which had been signed
off before it, and its other checks were not run. It is the change to make
in the next layout, together with the M6 offset search, which assumes the
half-pitch phase.


Port budgets under both readings
--------------------------------

A port budget counts from the clock arrival at a reference pin. The flow's
timer takes the early arrival there for an output, and sign-off the late one,
about 50 ps later at SS with the 5% derate. A chip timer may read the
handed-off constraints either way.

On the balanced grid the assertion of ``core_rst_n`` reached ``s_axis_tready``
24.9 ps late in the flow's reading. Placement had buffered the reset net for
all its loads, so three buffers stood between the east-end reset pin and the
synchronizer under the ready pin, 104 um west. The ECO now gives the
synchronizers under ``s_axis_tready`` and ``result_valid`` one BUFx12f of their
own at the reset pin, which drives their last stages' clears and the reset
bypass inputs of their port gates, and the repairs hold the reset network's
buffers as well as its nets. A BUFx16f there, or a double-width rule on the
feed net, came out 2 to 3 ps worse, because the larger load on the reset pin
and the wider wire cost more than the stronger drive gained.

.. list-table::
   :header-rows: 1

   * - Worst output slack at SS
     - Flow (early arrival)
     - Sign-off (late arrival)
   * - 7a473a6, ``s_axis_tready``
     - -9.2 ps
     - +47.4 ps
   * - 390dcb7, ``s_axis_tready``
     - -8.5 ps
     - +48.2 ps
   * - 390dcb7, ``result_valid``
     - +43.1 ps
     - above +48.2 ps
   * - 390dcb7, ``result_data``, AXI4-Lite outputs, ``scan_out``
     - +219.8, +379.0, +99.5 ps
     - above +48.2 ps

``s_axis_tready`` stays 8.5 ps short in the early reading. The path is the
reset pin's 12 ps, the feed buffer's 23 ps, the clear-to-output of ASAP7's
only asynchronous-clear flop (x1) at the end of a 100 um wire, 83 ps, and the
port gate and output buffer, 71 ps, against 182 ps from the reset's 200 ps
input budget to the 450 ps output budget. The pin order puts the reset pin at
the east end and the ready pin 104 um west of it. It stays listed in the
README with this figure.

What was not run
----------------

The IR run of the balanced grid with the old M7 pitch, which would separate
the effect of the M7 pitch from that of the balance, was not made. The trial
with the M6 ties side by side ran only synthesis to GDS and the IR check.
