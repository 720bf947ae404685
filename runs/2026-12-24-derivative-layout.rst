First layouts of the six-dimension derivative
=============================================

The derivative ``willemite_cls_d6`` is the frozen RTL at six dimensions
(``CLS_DIMENSIONS`` = 6 in its design description), laid out from floorplan to
finish with its own settings (flow/levels/willemite_cls_d6.tcl). Two builds
decided its settings. Both ran at 8 threads, each in about three minutes from
floorplan to finish, and the second went through the whole sign-off.

Synthesis at six gave 58,600 cells with the twelve SRAMs, and sign-off counts
58,588 without them. The floorplan printed::

  outline: cells 9020.4 um2, SRAMs 16614.4 um2, die 328.860 x 164.430 um, core 327.780 x 163.350 um, utilization 0.479

That is the plan's outline to the tenth of a square micrometre, and the
specification's section on the derivative derives it.

First build: grid balance and the scan enable tree
--------------------------------------------------

The first build (d6-first in the table of runs) took release 1.1's strap
offsets onto the wider core. It routed with no violations and met setup and
hold in the flow (+14.4 ps and +12.4 ps on extracted wires), and its floorplan
check on the final DEF failed two items::

  FAIL grid_balance           2 differences, first: strap M5 core: VDD 78, VSS 77; via M5 core: VDD 1248, VSS 1232
  FAIL scan_enable            0 SE pins off scan_en, widest tree net drives 50

The grid stage also reported 104 M7 strap ends for VDD and 102 for VSS. The
first VDD strap sat at release 1.1's offset, and on a core 16.2 um wider the
last VDD strap of each layer fitted where no VSS strap did. The derivative's
settings move the first strap of each layer so that the first VDD strap and
the last VSS strap stand about equally far from the core edges (M5 from
1.116 to 3.324 um, M7 from 1.104 to 2.832 um), which gives each rail 77 M5 and
51 M7 straps. The floorplan then moved the SRAMs by a few micrometres to keep
as many straps of each rail over every SRAM.

The scan enable tree left placement with at most 24 loads a buffer. The
checker found nets of 45 to 50 scan enable pins driven by ``rebuffer`` cells
after the clock tree stage, and the same at route and ECO. ``scan_en`` is held
at 0 in functional mode, so the timing repair sees no constraint on its tree
and rebuilt it while it resized and rebuffered the rest. The derivative now
holds the tree's nets through the repairs, as the reset nets are held
(``keep_scan_enable_tree``). Release 1.1's stages hold only the reset nets,
as before, so its layout does not change.

Second build: whole sign-off
----------------------------

The second build (d6-signoff-1) passed every item of the floorplan check
(17 of 17, ``grid_balance`` 77/16/51 straps and ties and 1,232/816 vias per
rail, the widest scan enable net 24) and every own check. The whole sign-off
run on it passed every check but ``record``, which had no row yet, in 33
minutes::

  PASS  slack        48 of 48 items passed, 967 s
  PASS  ir           2 of 2 items passed, 1344 s
  PASS  clocks       16 of 16 items passed, 1920 s
  ERROR record       0 of 1 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745 wire_length_um=8.5285e+05 power_mw=53.395 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031 timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF FAIL willemite_cls_d6 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It ran in a second checkout of the project, beside which the locked files
were not found, so the lock was not compared there.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6-signoff-1
   * - Setup at SS (worst), TT, FF
     - +29.9 ps (``s_axis_tvalid`` to the header buffer's address), +94.8,
       +120.2 ps
   * - Hold at SS (worst, removal at ``u_core_reset``), TT, FF
     - +10.3 ps, +20.7 ps, +11.9 ps
   * - Static IR drop
     - VDD 1.86% (13.0 mV), VSS 1.81% (12.7 mV)
   * - Power at TT, workload
     - 53.39 mW, of which the SRAMs 37.62 mW
   * - Cells: synthesized, placed
     - 58,588 and 78,274
   * - SLVT share (own check)
     - 3.9%
   * - Grid tracks (own check)
     - M6 8.7%, M7 21.8%
   * - Router violations, DRC, LVS
     - 0, pass (113 of 561 windows), pass
   * - Bench, coverage, mutants
     - 550.1 Mpps, lines 100% and branches 99.6%, 30 of 30 and 20 of 20
   * - Comparison with the RTL (``rtl``)
     - 116 of 47,386 points on 20,000 random cycles

The 116 points are those of release 1.1 at six dimensions: the interval
SRAMs' ``memory_address`` bits and the walker's ``length_q`` bits, low bits of
adder trees that share no node with the RTL's. The project's equivalence job
(``make final-equiv LEVEL=willemite_cls_d6``) proved the final netlist equal
to the RTL with the registers free, so those points are proved through the
outputs and the SRAM pins, and the length bits are not proved register by
register.

The reset window
----------------

The derivative's reset pin stands 0.6 um from ``s_axis_tready``. In the flow's
reading, with the output budget counted from the early clock arrival at its
reference pin, the assertion path passes by 0.8 ps::

  extracted window slow setup core_rst_n to s_axis_tready 0.8 ps
  extracted window slow removal u_stream_port_reset 28.2 ps
  extracted window slow lead axil_clk 16.9 ps

Release 1.1 misses the same path by 0.8 ps with its 104 um feed, so the pin
gained less than the plan's 20 ps. The path now starts at the ``axil_clk``
reference register, 274.5 ps into the late tree, with its 200 ps input budget,
and spends 186 ps in the port buffer, the reset feed buffer, the clear of the
synchronizer's last stage (64.5 ps), the port gate and the output buffer. The
budget ends at the ``core_clk`` reference pin's early arrival, 249.5 ps. The
feed wire itself is short. The margin is small but positive, and sign-off's
reading passes by 53.7 ps. Removal at the port synchronizers, which a short
feed was expected to cost, stays at +28.2 ps in the flow and +28.7 ps in
sign-off, so the synchronizers needed no clock tap of their own. A larger
``axil_clk`` lead would move the assertion path's launch earlier and gain it
a few picoseconds, and it would take as much from every removal check,
including the block's worst, so the lead stays where the tree stage set it.

The view check
--------------

The derivative's first views failed one figure of the view check::

  timing  SS     input setup             556.5    552.1   +4.4  core_rst_n
  fault   SS input setup: model 556.5 ps, layout 552.1 ps

The model's figure is a falling ``core_rst_n`` through the clear of
``u_axil_port_core_reset``'s last stage and the AXI4-Lite request logic to
``u_axil_slave.request_word[0]``, captured on ``axil_clk``. The layout timing
finds the same path at 552.1 ps. In it, one net drives two inputs of an AO33,
and the model writer adds more for inputs that switch together than the
timing of the layout does. With every gate's inputs timed one by one, the
model gives 541.44 ps and the layout 541.436 ps, equal. The view check now
also takes that figure from the layout and accepts a model setup above the
layout's, on the safe side for the chip, by no more than what switching
together adds in the layout itself (10.7 ps here at SS). Release 1.1's
figures agree to 0.1 ps, as before.

Congestion of the rule vectors
------------------------------

The plan named the 768 pair-vector wires on M6 and M7 as a risk, with the
final AND at the centre. On the placed database of d6-signoff-1 we read a
global route at the flow's settings (signals on M2 to M7, clocks on M4 to M7,
0.25 adjustment), in the flow's router, and took each gcell's wire demand as
its usage less that of a second route with no net routed, since the gcell
grid counts the straps and the adjustment as usage (run d6-congestion; the
scripts that read the gcells are not part of the project). The routed DEF
gave the wires by layer. OpenROAD's own global router, run on the same
placement as a cross-check, put more on M2 and M3 and less on M6. The flow
router's M6 demand matched the routed M6 length (181.6 against 181.9 mm), so
its figures stand here.

The placer did not put the final AND at the centre. Its 256 OR3 cells stand in
the middle channel of the south band, between interval SRAMs 2 and 3 (x 154 to
174 um, median y 4 um), and the priority encoder's first registers just above
them. The pair vectors of dimensions 0/1 and 4/5 run east and west along the
south band, over SRAMs 1 to 4, where the SRAMs block M1 to M4, so they are
mostly on M6. Of their 52,064 um of wire, all but 7 um lies in the south band,
and none crosses the middle band. The 1,510 nets (the registers' outputs, the
repair buffers and the OR3 inputs) have 46.5% of their length on M6 and 8.6% on
M7, against 21.4% and 8.2% for all signal nets.

.. list-table::
   :header-rows: 1

   * - Region (um)
     - M6 usage
     - M6 over
     - M7 usage
     - M7 over
   * - whole die
     - 35.2%
     - 192
     - 20.2%
     - 18
   * - south band, y below 49.5
     - 40.3%
     - 48
     - 14.3%
     - 1
   * - middle channel of the south band, x 151.9 to 176.2
     - 47.1%
     - 9
     - 67.3%
     - 1
   * - band north of the channels, y 49.5 to 70
     - 30.0%
     - 0
     - 21.0%
     - 0
   * - centre, x 140 to 200, y 70 to 100
     - 31.9%
     - 0
     - 22.7%
     - 0

Usage is wire demand over the capacity left after the straps, the SRAMs and
the adjustment, and "over" counts tracks above that capacity, all within the
adjustment's reserve (the router's GRT-9010: all have free tracks). The
tightest place is the bottom 10 um at both mouths of the middle channel, where
44 of the south band's 48 M6 overflows lie, nearly all one track over. A cut
across SRAM 2 at x = 150 um has 275 routed M6 wires, 227 of them pair
vectors, on 704 M6 tracks not under straps. The worst M6 gcell, 8 wires on 6
tracks, is at the edge of the parse-graph SRAM and carries no vector. The
detailed router finished with no violations. M7 in the middle band, where
the plan expected the vectors, is about 79% free, so a placement that pulled
the AND to the centre would have room there. That was not tried.

What was not run
----------------

The hand-off views of the second build were checked (``make views
LEVEL=willemite_cls_d6``), and not compared with another release, since the
derivative has none. The release runs of both levels are recorded in
runs/release-2.0.rst.
