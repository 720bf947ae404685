Willemite-CLS integration notes
===============================

``willemite_cls`` is a flat ASAP7 block of 312.66 x 156.33 um that uses metal
layers M1 to M7 only. All 797 signal pins are on its north edge, and its
supplies are fed at the ends of its M7 straps on the north and south edges.
The chip places it eight times, once per 400G ingress pipeline. What the block
does at its ports is given in the interface description (*Willemite-CLS
interface*), and why it is built this way in the specification
(*Willemite-CLS specification*).

Unless a section says otherwise, the figures here come from the layout of
release 1.1 and its whole sign-off run from a clean checkout,
release-1.1-record. Release 1.3, a new layout with the same abstract, gives
its own figures in *Clocks*, *Resets* and *Changes from release 1.2*, from
its record run, release-1.3-record, and release 1.2's stand beside them where
they changed. Release 1.5, a metal-only ECO of release 1.3 with the same
abstract, gives its figures in *Clocks*, *Power* and *Changes from release
1.3*. *Power* gives every level's figures at line rate, from release 1.4's
record run, release-1.4-record, and release 1.5's from its own record run,
release-1.5-record.
The README names the release commits, and the runs are rows of the table of
runs.

Release 2.0 adds a second level, the six-dimension derivative
``willemite_cls_d6`` of 328.86 x 164.43 um with the same ports. The chip takes
one level or the other. The last section, *Six-dimension derivative*, gives
what differs.


Views
-----

``make views`` copies and writes the hand-off views into build/views/ from the
finished layout, and then runs a view check on them that compares them with
the final netlist, the finished DEF and the layout's own timing. The timing
model and SPEF of each corner are written in a layout session with only that
corner loaded, because with several corners loaded the fast model took the
slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Made from
     - Checked by
   * - GDS (``willemite_cls.gds``)
     - the GDS of ``make final``, copied with the top cell under the cell
       name. The rule refuses a GDS older than the finished layout.
     - sign-off's DRC and LVS on the same file, and the project's check for
       shapes on M8, M9, V7 and V8 (none in release-1.1-record)
   * - Netlist (``willemite_cls.v``)
     - the final netlist of ``make final``, with the scan chains stitched,
       copied with the top module under the cell name
     - sign-off's equivalence to the synthesized netlist (with ``scan_en``
       and ``test_mode`` at 0) and LVS
   * - Abstract (``willemite_cls.lef``)
     - the finished layout. Every layer that the block uses is closed over
       the whole die, so the top reaches the block at its pins only, and the
       obstructions are kept on M1 to M7 only.
     - view check: the pins are the netlist's ports with their directions,
       on M5 and M7 on the north edge, at the DEF's positions and in the
       floorplan's pin order. The supply pins are M7 strap ends on the north
       and south edges, and the obstructions are exactly M1 to M7.
   * - Timing models (``willemite_cls_SS.lib``, ``_TT.lib``, ``_FF.lib``)
     - one session per corner, with extracted wires, propagated clocks and the
       functional constraints less their ``set_driving_cell`` lines. The model
       would otherwise count the driver of the clock ports into every arc, and
       the top would count it a second time.
     - view check: each model's corner, its ports and clock pins, no arcs
       on the ports held in functional mode, and its clock insertion, input
       setup and clock-to-output against the layout's own timing at that
       corner, within 2 ps
   * - Parasitics (``willemite_cls_SS.spef``, ``_TT.spef``, ``_FF.spef``)
     - extracted in the same session as the timing model of the corner, with
       the kit's one set of extraction rules, so the three files differ only
       in rounding
     - view check: the cell name and the same net count at every corner
   * - Constraints (``willemite_cls.sdc``)
     - the functional constraints read on the finished layout with extracted
       wires, propagated clocks and all three corners loaded, and written out
       by the timer. Each port budget then names the register clock pin that
       it counts from (``-reference_pin``), so the chip's timing session needs
       no helper to read it.
     - view check: every port has a minimum and a maximum budget, each names
       its reference pin, and the file calls no helper and sources no file
   * - Technology set-up (build/views/tech/)
     - the seven-layer technology LEF, which is the kit's less the layers V7,
       M8, V8, M9, V9 and Pad and every via and via rule that names one of
       them (flow/techlef.tcl), with the wire values of M1 to M7 that
       synthesis and the layout stages read. Extraction rules and the GDS
       layer map are the kit's for all nine layers, so they are named there
       and not copied.
     - a check of the LEF against the kit's, block by block: the layers up to
       M7 unchanged and nothing left that names a removed layer

The layout, the GDS merge and sign-off are all read with the same
seven-layer technology LEF. The one that release-1.1-record read keeps 24 layers and
14 of the kit's 20 via and via-rule definitions.

The timing models and the constraints describe functional operation only
(``scan_en`` and ``test_mode`` at 0). Every ``core_clk`` budget counts from
``u_extractor.contexts[9].key_q[37]$_DFF_P_/CLK`` and every ``axil_clk``
budget from ``u_axil_slave.request_write$_DFFE_PP_/CLK`` in releases 1.1 and
1.2, the pins whose clock arrival is nearest the mean of their clock at all
three corners. In release 1.3 those pins are
``g_dimension[2].u_dimension.field_reaches[23]$_DFF_P_/CLK`` and
``u_axil_slave.request_word[6]$_DFFE_PP_/CLK``, and in release 1.5
``g_dimension[2].u_dimension.field_reaches[29]$_DFF_P_/CLK`` and
``u_axil_slave.rdata_q[18]$_DFFE_PP_/CLK``.
The views run record gives the output of the view check on the views of this
layout.

Sign-off on the GDS has two limits that the chip team should know about. The
DRC deck ran on 103 of the die's 512 windows (release-1.1-record), and the kit has no
LVS deck, so LVS traced the metal and vias to the cells' pins and extracted
no devices. In both, the SRAMs are black boxes taken as their LEF pins.

Every view carries the cell name of its level, and its file is named after
it. Release 1.5 (as 1.1 to 1.3 before it) is ``willemite_cls``. The six-dimension derivative
(``make views LEVEL=willemite_cls_d6``, into build/d6/views/) is
``willemite_cls_d6`` and its 1.2 GHz grade ``willemite_cls_d6_1200``,
although their top module is still ``willemite_cls``, so a library or a GDS
merge that holds several levels keeps them apart. The derivatives' views are
renamed as they are written:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Name
   * - GDS
     - top cell ``willemite_cls_d6``. Only that record is rewritten
       (scripts/view_cell.py), and the kit's cells keep their names.
   * - Netlist
     - top module ``willemite_cls_d6``. Any other module would take the cell
       name as a prefix (``willemite_cls_d6_cls_walker``). The final netlist
       is flat today.
   * - Abstract
     - ``MACRO willemite_cls_d6``
   * - Timing models
     - library ``willemite_cls_d6_SS`` (``_TT``, ``_FF``) with cell
       ``willemite_cls_d6``
   * - Parasitics
     - ``*DESIGN "willemite_cls_d6"`` at each corner
   * - Constraints
     - ``current_design willemite_cls_d6``

The view check and the pin table check both take the cell name from the
level and fail when a view or a file name carries another.


Pins
----

Every signal pin is 0.256 um deep from the north edge. The M5 pins are
0.024 um wide and the M7 pins 0.032 um wide. The groups below run from west to
east, and within a group every bus runs from bit 0 in the west upward. Each
header byte *i* has its eight ``s_axis_tdata`` bits (8\ *i* to 8\ *i* + 7)
followed by ``s_axis_tkeep[i]``, and the bytes follow each other at a mean
pitch of 2.82 um. This is the order of the ingress parser's pins.

Pins take a free track of M5 or M7 between the supply straps, so the layers
do not alternate strictly, and the pitch in the table is the mean
centre-to-centre pitch of the group. The x ranges run from the west edge of
the group's first pin to the east edge of its last, rounded outward to
0.1 um. Where one pin of a group is alone on its layer, the table names it.
A change of the power grid moves single pins, so the table gives rounded
ranges, and the abstract of each hand-off gives the exact shapes.

The table is generated from the abstract LEF by scripts/pin_table.py, and
``make views`` fails when the committed table differs from what the script
writes from the abstract that it has just made. This one was written from the
abstract of release 1.0 (``make views-start`` on the release-1.0 layout).
Release 1.1 keeps every pin of release 1.0, so the same table holds for both.
Each row after the header bytes is a run of pins of one interface in the
level's pin order, which is ``pin_groups`` in flow/config.tcl as the level's
settings file leaves it. The floorplan places the pins in that order, and the
view check holds the abstract to it.

.. include:: pin_table.rst

The derivative has a pin order of its own (flow/levels/willemite_cls_d6.tcl),
so its table is doc/pin_table_d6.rst. It is written from the derivative's
abstract by ``make views-table LEVEL=willemite_cls_d6``, and
``make views LEVEL=willemite_cls_d6`` checks it.


Clocks
------

The chip's clock controller divides ``axil_clk`` from ``core_clk`` by two and
delivers it on its own port. Each rising edge of ``axil_clk`` coincides with
every second rising edge of ``core_clk``, so the two are timed as one
synchronous pair and a path between them gets one core period.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Period
     - Rising edge
     - Falling edge
   * - ``core_clk``
     - 1.1 GHz
     - 909 ps
     - 0
     - 454.5 ps
   * - ``axil_clk``
     - 550 MHz
     - 1,818 ps
     - 0
     - 909 ps

The chip must deliver the two clocks to the ports with at most 20 ps between
their coinciding rising edges. This is a chip-integration requirement, and the
block cannot see it, so the constraints add it to the uncertainty of every
path between the two clocks. Those paths get 47 ps for setup and 28 ps for
hold, against 27 ps and 8 ps within one clock.

The block's own trees are timed as propagated clocks at sign-off, so their
difference is measured, not assumed. For balancing the chip's tree, the mean
clock arrival at the block's registers, counted from the port, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``axil_clk``
   * - SS
     - 328.0 ps (327.7)
     - 313.1 ps (312.2)
   * - TT
     - 247.5 ps (246.5)
     - 233.0 ps (232.3)
   * - FF
     - 203.0 ps (201.4)
     - 186.5 ps (185.9)

These are sign-off's figures for release 1.5 in run release-1.5-record, with
release 1.3's from release-1.3-record in brackets. Release 1.3's tree is new,
and its root was trimmed to release 1.2's mean arrival, with which it agreed
within 0.9 ps. Release 1.5 reroutes some of its nets and trims its trunk back
to release 1.3's mean, so the two differ by 1.6 ps at most, and release 1.5
lies within 5 ps of release 1.0 at every corner (*Changes from release 1.3*).
``axil_clk`` leads by 14.8 ps at SS and 16.5 ps at FF, within the 20 ps to
which the plan balances the trees (15.5 ps in release 1.3, 17.2 ps in release
1.2, 20.1 ps in release 1.1). Every path between the clocks is timed
with these arrivals. The difference at the ports, up to 20 ps either way, adds
to that lead or takes from it, and the constraints cover both cases.

Resets
------

Both resets are active low, and each drives a two-stage synchronizer in its
own domain that asserts at once and releases two clock edges after the port.
The chip's reset controller must assert and release each reset 100 to 200 ps
after a rising ``axil_clk`` edge, measured at the block's port, and hold it
low for at least four ``core_clk`` cycles (two ``axil_clk`` cycles, 3,636 ps).
The same holds for each reset alone and for both together. The interface
description, *Clocks and resets*, gives these rules and what each reset
clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Asserted and released
     - Low for at least
   * - ``core_rst_n`` alone
     - ``core_clk``, with a copy on ``axil_clk`` for the AXI4-Lite ready
       outputs
     - 100 to 200 ps after a rising ``axil_clk`` edge
     - four ``core_clk`` cycles
   * - ``axil_rst_n`` alone
     - ``axil_clk``
     - 100 to 200 ps after a rising ``axil_clk`` edge
     - four ``core_clk`` cycles
   * - both together
     - both
     - each 100 to 200 ps after a rising ``axil_clk`` edge
     - four ``core_clk`` cycles each

The constraints give both reset ports an input delay of 100 ps (min) to
200 ps (max) from ``axil_clk``, so the assertion paths to the ready outputs
and the recovery and removal checks of the synchronizers are timed. In
release-1.3-record the worst removal slack was 9.9 ps at SS, on
``u_result_port_reset`` (12.7 ps in release 1.2). The assertion of
``core_rst_n`` reaches ``s_axis_tready`` and ``result_valid`` through an AND
gate on the reset pin's level, and passes by 88.8 and 128.2 ps at SS when
the output budget counts from the early clock arrival at its reference pin,
as the flow reads it (85.1 and 136.3 ps in release 1.2), and by 143.9 ps or
more in sign-off's reading from the late arrival. In release 1.1 the first
reading was 0.8 ps short.
The path through the synchronizers' clears to the ports is not timed for
setup in releases 1.2 and 1.3, because the gate on the pin closes the port first: the
constraints hold that one exception, and the layout's flow proves on its
netlist that ``core_rst_n`` at 0 holds both ports at 0. A reset released
earlier than 100 ps after the edge is not covered by these checks.

Power
-----

The chip grid feeds the block at the ends of its M7 straps on the north and
south edges. There are no supply pins on the east and west edges. Each rail has
98 pin shapes of 0.544 x 0.544 um on M7, 49 on each edge, on a pitch of
6.4 um. The VDD strap centres run from x = 1.104 to 308.304 um and the VSS
ones from 4.304 to 311.504 um. The abstract of each hand-off is the
reference.

Power is sign-off's power check at the TT corner, in functional mode, from
release 1.4 on over a window of the bench's workload run in which the block
runs at line rate: the 1,000 back-to-back packets (two beats, one extension
header each) over which the bench measures throughput. The table gives each
level's power in that window without the IR allowance, which the chip does
not draw, and the current on each rail at the TT supply of 0.7 V, for one
block and for the chip's eight, from the record run of release 1.4
(release-1.4-record):

.. list-table::
   :header-rows: 1

   * - Level
     - Line-rate power
     - Rail current
     - Eight blocks
   * - ``willemite_cls`` (release 1.5)
     - 44.01 mW
     - 62.9 mA
     - 352.1 mW, 503 mA
   * - ``willemite_cls_d6`` (release 2.0)
     - 61.19 mW
     - 87.4 mA
     - 489.5 mW, 699 mA
   * - ``willemite_cls_d6_1200`` (release 2.1)
     - 65.92 mW
     - 94.2 mA
     - 527.4 mW, 753 mA

A chip power budget should take these figures. The whole workload run, which
the earlier releases reported, holds the table upload and the drain as well,
and reads 23.64 mW (33.8 mA) for release 1.3, 53.39 mW (76.3 mA) for the
derivative and 57.51 mW (82.1 mA) for the grade. Release 1.3's 23.64 mW was
not a line-rate figure and should not be budgeted. The SRAMs' power rests on
their typical views and is an estimate.

The block's own static drop is limited to 2.5% of the supply on each rail,
measured from ideal supplies at its own pins, with the same window. The IR run
counts every SRAM at 3 mW or more. Release 1.3 clocks each SRAM only in the
cycles that enable it, so sign-off adds 1.49 mW to each 64x256 SRAM, 1.72 mW
to the action SRAM and 0.01 mW to the parse graph, and the IR run of release
1.5 draws 59.15 mW (84.5 mA a rail). The six-dimension levels clock their
SRAMs at every edge, and their IR run draws their line-rate power. Sign-off's
IR check read (release-1.5-record for ``willemite_cls``, release-1.4-record
for the others):

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Worst points
   * - ``willemite_cls`` (release 1.5)
     - 1.98% (13.8 mV)
     - 2.06% (14.4 mV)
     - east of the parse-graph SRAM, (103.0, 85.1) um, and west of it, just
       south of the middle header-buffer SRAMs, (81.3, 84.2) um
   * - ``willemite_cls_d6``
     - 2.16% (15.2 mV)
     - 2.04% (14.3 mV)
     - ``core_clk`` tree buffer (102.06, 88.29) um, parse-graph SRAM
   * - ``willemite_cls_d6_1200``
     - 2.02% (14.1 mV)
     - 2.05% (14.4 mV)
     - parse-graph SRAM, (90.87, 81.23) and (90.87, 80.84) um

Release 1.3 read 2.49% on both rails in the same window, 0.05 mV inside the
block's 2.5%. Release 1.5's paired ties leave 3.1 mV on VSS, and the release
holds a goal of 2.2% of its own. The worst points of both releases lie just
south of the header-buffer SRAMs on either side of the parse-graph SRAM,
where the walker's logic and the busiest SRAMs draw, near the middle of the
die's height, 71 to 85 um from the north and south edges that feed them. The
drop maps of each rail are in doc/ir (``willemite_cls_*.png`` for release 1.5,
``willemite_cls_1_3_*.png`` for release 1.3). On the
whole run the drops were 2.11% and 2.14% (release 1.3), 1.86% and 1.81%
(derivative) and 1.82% and 1.85% (grade).

Because the supplies are ideal at the pins, the chip grid's own drop to the
north and south strap ends adds to the block's and must be budgeted at the
chip level. For example, a chip grid that drops 1% to the strap ends leaves
the cells just south of the middle header-buffer SRAMs up to 3.06% below the
supply on VSS in release 1.5. Only static drop was judged.


Scan
----

Every flop except the ten synchronizer stages is a scan flop (SDFH), in eight
chains that are stitched by location after global placement. No chain
crosses a clock domain. In shift mode, both clock ports run at 100 MHz with
their rising edges together, ``scan_en`` and ``test_mode`` are 1, and the
clock gates pass the clock through their test input. With ``test_mode`` at 1
the reset synchronizers are bypassed, so the reset ports drive the resets, and
the tester must move them at least 100 ps after a clock edge, as the reset
controller does in functional operation. The tester drives and samples the
ports within 2,500 ps of the clock edge, a quarter of the shift period.

The kit's scan flop has only a QN output, so each flop inverts the bit it
shifts. A bit therefore leaves a chain with an odd number of flops inverted,
and a chain with an even number as it went in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``core_clk``
     - 1,870
     - as shifted in
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``core_clk``
     - 1,871
     - inverted
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 1,871
     - inverted
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 1,870
     - as shifted in
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``core_clk``
     - 1,871
     - inverted
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``core_clk``
     - 1,871
     - inverted
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``core_clk``
     - 1,871
     - inverted
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``axil_clk``
     - 92
     - as shifted in

The lengths are those that the place stage of the release layout stitched,
13,187 flops in all. The scan shift check of ``make own-checks`` on the same
layout shifted 64 random bits through
each chain of the final netlist, found the same lengths and saw every bit
arrive with the parity above. That check runs without timing.


What the views do not cover
---------------------------

- **Shift-mode timing.** The timing models and the handed-off constraints are
  functional only. Sign-off timed shift mode inside the block at SS, TT and FF
  from the shift constraints (release-1.1-record: setup +4.60 ns at SS, hold
  +10.4 ps at SS), but the chip has no view of it and must time shift mode at the top
  from the netlist and SPEF. A capture cycle with ``test_mode`` at 1 and
  ``scan_en`` at 0 is timed in neither mode. ``scan_en`` is a constant in both
  constraint sets, so its buffer tree (980 buffers in 19 levels, place stage of
  the release layout) is not timed, and the tester must give it time to settle.
- **SRAM timing and power.** The kit's SRAMs have a typical Liberty view only.
  Their delays and checks carry a 10% derate at every corner, so paths that
  touch an SRAM are estimates at SS and FF, in sign-off and in the timing
  models alike. Their power is the typical view's, which makes the power,
  the rail currents and the IR drops in *Power* estimates too. The switching
  activity also comes from a simulation without cell delays, so glitch power
  is left out.


Changes from release 1.0
------------------------

Release 1.1 is an ECO on the routed layout of release 1.0 and can take its
place without a change to the chip's floorplan, connections or test patterns.
It keeps the ports, the pin shapes and their order, the outline, the logic
and the scan chains with their order and lengths. It changes the M6 ties of
the power grid (15 pairs per rail, each VSS tie beside its VDD tie), the
sizes of the four reset bypass inverters beside the ready and valid gates,
and the routing of the nets that these changes touched. The netlist, GDS, SPEF and timing models are
new, and the abstract is the same as before.

A chip that was timed with the views of release 1.0 must be timed again with
the models of release 1.1. The assertion arcs from ``core_rst_n`` to
``s_axis_tready`` and ``result_valid`` changed, the ``core_clk`` insertion rose
by about 4.7 ps at SS, and every port moved with the rerouting, the
clock-to-output of ``s_axis_tready`` most. The models carry min arcs beside the max ones
(input hold and the earliest clock-to-output), and a chip that checks hold at
FF must read those too. The figures below are from ``make views-compare`` in
run release-1.1-record.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.0
     - Release 1.1
     - Difference
   * - ``core_rst_n`` to ``s_axis_tready``, max at SS
     - 162.6
     - 158.5
     - -4.1
   * - ``core_rst_n`` to ``s_axis_tready``, min at FF
     - 57.8
     - 59.8
     - +2.0
   * - ``core_rst_n`` to ``result_valid``, max at SS
     - 161.0
     - 157.5
     - -3.5
   * - ``core_rst_n`` to ``result_valid``, min at FF
     - 55.7
     - 57.7
     - +2.0
   * - Worst input hold (``s_axil_rready`` at FF)
     - 69.0
     - 68.6
     - -0.4
   * - ``s_axis_tready`` clock-to-output, max at SS and min at FF
     - 595.8, 241.5
     - 610.5, 245.3
     - +14.8, +3.8
   * - ``core_clk`` insertion at SS, latest and earliest
     - 339.8, 243.8
     - 344.5, 246.0
     - +4.7, +2.2

In release 1.1 ``make views-compare`` built the views of both releases
(``make views`` into build/views/ and ``make views-start`` into
build/views-1.0/, the latter from the checked start of the ECO) and wrote the
comparison to build/views/compare.txt. It fails when any pin of the abstract differs in
name, direction, layer or shape, supply pins included, and it reports the
obstructions layer by layer and each port group's worst setup and hold,
clock-to-output at SS and FF and input-to-output arcs.

The handed-off constraints name the reference pin of every port budget, and
the pins that release 1.1 names differ from release 1.0's, because the mean
clock arrival moved with the rerouting. A chip that reads the budgets must
take the constraints of release 1.1 with its models.


Changes from release 1.1
------------------------

Release 1.2 replaces release 1.1 under the same cell name, ``willemite_cls``,
with the same abstract: pins, supply pins, pin order and obstructions are
equal, and so are the outline, the placement of every cell that release 1.1
had, the clock trees and the scan chains. It closes ``s_axis_tready`` and
``result_valid`` on the level of ``core_rst_n`` through an AND gate in front
of each port's output buffer, and it makes the first delay buffer of the
``axil_clk`` tree slower by 3 ps at SS. The netlist, GDS, SPEF, timing models
and constraints are new.

What the chip sees change, from ``make views-compare`` (release 1.1's views
against release 1.2's) in the release build of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.1
     - Release 1.2
     - Difference
   * - ``core_rst_n`` to ``s_axis_tready``, max at SS
     - 158.5
     - 72.4
     - -86.1
   * - ``core_rst_n`` to ``result_valid``, max at SS
     - 157.5
     - 71.2
     - -86.4
   * - ``core_rst_n`` to ``s_axis_tready``, min at FF
     - 59.8
     - 45.1
     - -14.7
   * - ``core_rst_n`` to ``result_valid``, min at FF
     - 57.7
     - 43.7
     - -14.0
   * - ``s_axis_tready`` clock-to-output, max at SS and min at FF
     - 610.5, 245.3
     - 629.5, 255.3
     - +18.9, +10.0
   * - ``result_valid`` clock-to-output, max at SS and min at FF
     - 552.7, 242.9
     - 568.1, 252.3
     - +15.4, +9.4
   * - mean ``axil_clk`` arrival at SS, TT and FF
     - 309.5, 230.5, 184.5
     - 312.5, 232.3, 185.5
     - +3.0, +1.8, +1.0
   * - mean ``core_clk`` arrival at SS, TT and FF
     - 329.1, 247.2, 201.1
     - 329.2, 247.3, 201.2
     - +0.1, +0.1, +0.0

The two clock-to-output arcs grow by the new gate (20.2 ps at SS, 11.3 to
11.7 ps at FF), and every AXI4-Lite arc moves with the ``axil_clk`` arrival.
The ``axil_clk`` lead on ``core_clk`` falls from 19.6 to 16.7 ps at SS, so
the chip's trees keep their balance point and need no change. A chip timed
with release 1.1's models must be timed again with release 1.2's, and it
must take release 1.2's constraints, which hold one setup exception: the
assertion of ``core_rst_n`` through the last stage of each port synchronizer
to its port, which the gate on the pin closes first.

In release 1.2's build, ``make views-compare`` built release 1.1's views
(``make views-release11``, into build/views-1.1/, from the checked copy of
release 1.1's final layout) and release 1.2's, and failed when any pin
differed, when a mean clock arrival moved by more than 10 ps, or when any arc
figure of any port at any corner changed by more than its clock's change in
mean arrival and 2 ps. The clock-to-output figures of the two gated ports
could also grow by their gate's delay, and the arcs from ``core_rst_n`` were
shown but not judged. ``make views-compare-damaged`` showed the comparison
failing on a moved pin and on a model with one setup arc 5 ps beyond its
allowance (runs/release-1.2.rst). Those settings stay in release 1.2's level
file, flow/levels/willemite_cls_1_2.mk, and were not run again for release
1.3.


Changes from release 1.2
------------------------

Release 1.3 replaces release 1.2 under the same cell name, ``willemite_cls``,
with the same abstract: pins, supply pins, pin order and obstructions are
equal, and so are the outline and the M5 and M7 straps. The M6 ties are
release 1.0's, fourteen a rail half a pitch apart, and not the fifteen pairs
of releases 1.1 and 1.2. Each SRAM is now clocked through a gate of its own
that opens only in the cycles that enable it, and the level is laid out
afresh, so the placement, the clock trees, the scan chains' order, the
netlist, GDS, SPEF, timing models and constraints are new.
The constraints hold the same one setup exception as release 1.2's.

The block's power at TT on the bench's whole workload run falls from 49.24 to
23.64 mW, and at line rate from 55.66 to 43.97 mW, 11.7 mW less on each of
the eight blocks (*Power*). The IR run still counts every SRAM at 3 mW or
more.

What the chip sees change, from ``make views-compare`` (release 1.2's views
against release 1.3's, both built from the layouts of the release build of
release 1.3):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.2
     - Release 1.3
     - Difference
   * - mean ``core_clk`` arrival at SS, TT and FF
     - 329.2, 247.3, 201.2
     - 330.2, 247.8, 201.9
     - +1.0, +0.5, +0.8
   * - mean ``axil_clk`` arrival at SS, TT and FF
     - 312.5, 232.3, 185.5
     - 313.4, 232.9, 186.1
     - +0.8, +0.6, +0.7
   * - latest ``core_clk`` insertion in the model, SS, TT and FF
     - 328.1, 249.4, 207.9
     - 364.2, 276.5, 227.3
     - +36.1, +27.1, +19.4
   * - ``result_data`` clock-to-output, largest change (``result_data[37]``
       max at SS)
     - 486.4
     - 599.9
     - +113.5
   * - stream input setup, largest change (``s_axis_tdata[6]`` at SS)
     - -104.3
     - -5.7
     - +98.6
   * - AXI4-Lite input setup, largest change (``s_axil_rready`` at SS)
     - 84.1
     - -112.4
     - -196.5
   * - ``core_rst_n`` to ``s_axis_tready`` and ``result_valid``, max at SS
     - 72.4, 71.2
     - 69.3, 79.4
     - -3.1, +8.2

The mean arrivals stay within 1 ps of release 1.2's, so the chip's tree keeps
its balance point. The latest register of the new tree is 36 ps later than
release 1.2's at SS, and the timing model's insertion range shows it. A new
placement moves every arc, and 4,791 of the 4,794 arc figures changed. Each
port group still meets its budget in sign-off's timing, with both readings
of the reference clock, so a chip that keeps to the budgets needs no change;
a chip timed with release 1.2's models must be timed again with release
1.3's. ``make views-compare`` lists for every port group and corner the mean
and the largest change with its arc, and every arc in
build/r13/views/compare_arcs.csv. It fails when a pin differs or when a mean
clock arrival moves by more than 10 ps, and ``make
views-compare-arrivals-damaged`` shows it failing on a copy with one
clock's arrival moved by 15 ps.


Changes from release 1.3
------------------------

Release 1.4 changed no layout and no view of any level. Its sign-off reads
power and static drop at line rate (*Power*), and the chip's power budget
should take the line-rate figures there in place of release 1.3's 23.64 mW,
which held the table upload and the drain.

Release 1.5 replaces release 1.3 under the same cell name, ``willemite_cls``,
with the same abstract: pins, supply pins, pin order, obstructions and
outline are equal (``make views-compare``). It is a metal-only change of
release 1.3's routed layout with three parts:

- The M6 ties are release 1.2's again, fifteen pairs a rail with each VSS
  tie 0.576 um north of its VDD tie, in place of release 1.0's fourteen a
  rail half a pitch apart. The M5 and M7 straps and the supply pins are
  unchanged.
- The 2,426 signal nets that lay in the new ties' way were routed again,
  112 clock nets among them, and the router moved about 980 neighbours. The
  other 986 clock nets keep release 1.3's wiring exactly.
- Eighteen ``core_clk`` tree buffers moved from LVT to SLVT in place, to set
  the registers' mean arrival back to release 1.3's. Placement, netlist
  connections and every other cell are unchanged.

The GDS, netlist (the 18 buffers' cell names), SPEF, timing models and
constraints are new. The constraints hold the same one setup exception as
release 1.3's. What the chip sees change, from ``make views-compare``
(release 1.3's views against release 1.5's) and ``make
views-compare-first`` (release 1.0's against release 1.5's), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.3
     - Release 1.5
   * - mean ``core_clk`` arrival at SS, TT and FF
     - 326.6, 245.0, 199.1
     - 330.2, 247.8, 201.9
     - 330.7, 249.0, 203.7
   * - mean ``axil_clk`` arrival at SS, TT and FF
     - 309.1, 230.2, 184.4
     - 313.4, 232.9, 186.1
     - 314.0, 233.3, 186.5
   * - latest ``core_clk`` insertion in the model at SS, TT and FF
     - 323.6, 243.7, 202.0
     - 364.2, 276.5, 227.3
     - 374.7, 284.1, 233.7
   * - ``scan_in[6]`` setup at SS, the largest change against release 1.3
     -
     - -87.2
     - -62.0
   * - ``s_axil_rdata[27]`` clock-to-output max at SS
     -
     - 545.5
     - 568.6

The mean arrivals stay within 2 ps of release 1.3's and within 5 ps of
release 1.0's, to which the chip's tree is balanced. The rerouted nets move
their arcs, and 4,690 of the 4,794 arc figures changed. The mean change of
each port group at each corner is 2.3 ps or less, except for the resets
(up to 5.8 ps) and the clock insertion (up to 3.2 ps), and the largest
single changes are the two in the table. Every arc of every port is listed in
build/r15/views/compare_arcs.csv. Each port group meets its budget in
sign-off's timing with both readings of the reference clock, so a chip that
keeps to the budgets needs no change; a chip timed with release 1.3's models
must be timed again with release 1.5's. The block's drop in the power window
falls from 2.49% on both rails to 1.98% on VDD and 2.06% on VSS, at the same
places, and its power is unchanged within 0.05 mW (*Power*).


Six-dimension derivative
------------------------

Release 2.0 hands off a second level, the six-dimension derivative, under the
cell name ``willemite_cls_d6`` in every view (``make views
LEVEL=willemite_cls_d6``, into build/d6/views/). It has the same ports,
clocks, resets, constraints and scan scheme as release 1.1, and a larger
outline, its own pin order and its own grid. The figures below are sign-off's
in the derivative's whole run d6-signoff-1 unless another run is named.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (``willemite_cls``)
     - Derivative (``willemite_cls_d6``)
   * - Dimensions, SRAMs
     - 5, eleven
     - 6, twelve
   * - Die
     - 312.66 x 156.33 um
     - 328.86 x 164.43 um
   * - Core, 0.54 um inside the die
     - 575 rows by 5,770 sites
     - 605 rows by 6,070 sites
   * - Signal pins, north edge, M5 and M7
     - 797, reset and clocks at the east end
     - 797, ``core_rst_n`` and ``core_clk`` beside ``s_axis_tready``,
       ``axil_rst_n`` and ``axil_clk`` at the east end
   * - Supply pins, M7 strap ends on the north and south edges
     - 49 a rail on each edge, 6.4 um pitch
     - 51 a rail on each edge, 6.4 um pitch, VDD centres from 2.832 to
       322.832 um, VSS from 6.032 to 326.032 um
   * - Scan chains
     - seven of 1,870 or 1,871 core flops, one of 92 ``axil_clk`` flops
     - seven of 2,105 core flops, one of 92 ``axil_clk`` flops

**Pins.** The interface groups keep the ingress parser's order. Only the
clock and reset pins move: ``core_rst_n`` at x = 196.0 um, 0.6 um east of
``s_axis_tready``, then ``core_clk``, then the result port. ``axil_rst_n``
and ``axil_clk`` follow AXI4-Lite, then the test pins. doc/pin_table_d6.rst
gives the ranges, and the derivative's abstract is the reference.

**Clocks.** The two clocks and the 20 ps between their ports are as for
release 1.1. The mean clock arrival at the derivative's registers, counted
from the port, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``axil_clk``
     - ``axil_clk`` lead
   * - SS
     - 269.8 ps
     - 254.0 ps
     - 15.7 ps
   * - TT
     - 200.3 ps
     - 188.7 ps
     - 11.6 ps
   * - FF
     - 161.7 ps
     - 150.7 ps
     - 11.0 ps

**Resets.** The reset rules of release 1.1 hold unchanged. With the reset pin
beside the ready pin, the assertion of ``core_rst_n`` reaches
``s_axis_tready`` with 53.7 ps to spare as sign-off reads the budget, and with
0.8 ps when the budget counts from the early clock arrival at its reference
pin (the finish stage's reading), where release 1.1 misses by 0.8 ps. Removal
at the port synchronizers is +28.7 ps at SS, and the block's worst removal is
+10.3 ps at SS, on ``u_core_reset``. The specification's section on the
derivative gives the whole window.

**Power.** *Power* gives the derivative's line-rate power and drop. On the
whole workload run, as release 2.0 reported it, sign-off's power check read
53.39 mW at TT, 76.3 mA on each rail at 0.7 V, of which the SRAMs take
37.62 mW, and the static drop from ideal supplies at the block's pins was:

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Measured drop
     - Worst point
   * - VDD
     - 2.5% (17.5 mV)
     - 1.86% (13.0 mV)
     - ``core_clk`` tree buffer, (102.06, 88.29) um
   * - VSS
     - 2.5% (17.5 mV)
     - 1.81% (12.7 mV)
     - parse-graph SRAM, (90.87, 80.84) um

The chip grid's own drop to the strap ends adds to these, as for release 1.1.

**Scan.** The chains are stitched by location as in release 1.1, chain 7
holding the ``axil_clk`` flops. The lengths are those of the derivative's
place stage (build/d6/place/scan_chains.txt), and the project's scan shift
check flushes all eight through the final netlist.

1.2 GHz grade of the derivative
-------------------------------

Release 2.1 hands off the derivative laid out again for ``core_clk`` at
0.833 ns, under the cell name ``willemite_cls_d6_1200`` in every view (``make
views LEVEL=willemite_cls_d6_1200``, into build/d6_1200/views/). Its outline,
ports, pin shapes, pin order, supply pins and scan chains are the
derivative's, so the chip can place either grade in the same slot with the
same grid and routing. ``make views-compare-grade
LEVEL=willemite_cls_d6_1200`` shows the abstracts' signal and supply pins and
obstructions equal. The figures below are from the release 2.1 builds and
sign-off runs of commit d212032 (run record *Release 2.1*), which give the
same layout and figures as the grade's build g4 (run record *Closure of the
1.2 GHz grade*).

**Clocks.** ``core_clk`` runs at 0.833 ns and ``axil_clk`` at 1.666 ns, with
rising edges together as before, and the two ports may still arrive up to
20 ps apart. The port budgets are the same picoseconds as at 1.1 GHz. The mean
arrival at the grade's registers, from each side's netlist, SPEF and
constraints, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, derivative
     - ``core_clk``, grade
     - ``axil_clk``, derivative
     - ``axil_clk``, grade
   * - SS
     - 273.3 ps
     - 292.8 ps (+19.4)
     - 256.5 ps
     - 277.0 ps (+20.5)
   * - TT
     - 202.5 ps
     - 218.1 ps (+15.5)
     - 190.0 ps
     - 205.6 ps (+15.6)
   * - FF
     - 162.9 ps
     - 176.1 ps (+13.2)
     - 151.4 ps
     - 164.8 ps (+13.5)

Both clocks come 13 to 21 ps later than in the derivative, more than the
10 ps that lets a chip swap grades without touching its tree. The grade's
placement at 0.833 ns spreads the registers otherwise, and the same tree
settings on it give a later tree (about 14 ps at the tree stage). A chip that
takes the grade balances its ``core_clk`` and ``axil_clk`` branches to these
arrivals, as its timing views state them, and keeps the two ports within
20 ps of each other. The lead of ``axil_clk`` stays within the derivative's
range (15.8 ps at SS, 11.3 ps at FF).

**Resets.** The reset contract is unchanged: both resets are asserted and
released 100 to 200 ps after a rising ``axil_clk`` edge. In the grade the pin
``core_rst_n`` closes ``s_axis_tready`` and ``result_valid`` itself, through
an AND beside each port, so an assertion reaches those ports through 68.5 ps
and 71.9 ps of cells at SS; the release still waits for the port
synchronizers. The timing views
carry that path: their ``core_rst_n`` arcs to the two ports leave out the
synchronizers' clears, which can no longer move a port.

**Power.** *Power* gives the grade's line-rate power and drop. On the whole
workload run, as release 2.1 reported it, sign-off's power check read
57.51 mW at TT at 0.833 ns (the derivative: 53.39 mW at 0.909 ns), of which
the SRAMs take 40.78 mW. Every SRAM is above 3 mW in the workload (the lowest 3.361 mW). The
static drop from ideal supplies at the block's pins was 1.82% on VDD
(12.7 mV) and 1.85% on VSS (13.0 mV), both at the parse-graph SRAM, against
2.5%.
