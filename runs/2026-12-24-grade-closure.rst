Closure of the 1.2 GHz grade
============================

The grade ``willemite_cls_d6_1200`` is the derivative's RTL with
``CLS_PIN_RESET_GATES`` = 1, synthesized at the derivative's settings and laid
out from floorplan to finish at 833 ps on the derivative's outline, pins and
grid. Five builds decided its settings (g0 to g4 in the table of runs), each
judged on the finish stage's extracted timing at SS and FF, and g3 went
through a whole sign-off run. Every build ran at 8 threads, in about two and a
half minutes from floorplan to finish. The figures below are the flow's
reading, in which an output budget counts from the early arrival at the
reference pin.

Synthesis gave 58,012 cells with the twelve SRAMs (sign-off counts 58,000
without them), 55.6 um² of cells fewer than the derivative's netlist, and the
floorplan printed::

  outline: cells 8964.8 um2, SRAMs 16614.4 um2, die 328.860 x 164.430 um, core 327.780 x 163.350 um, utilization 0.478

g0: the derivative's settings at 833 ps
---------------------------------------

The first build took the derivative's settings unchanged, with the pin gates
in the RTL and no timing exception. It routed clean and missed setup at SS by
76.0 ps (TNS -227.9 ps) on 15 ends::

  extracted slow: setup WNS -76.0 TNS -227.9, hold WNS 13.5 TNS 0.0 ps
  s_axis_tready (output)                621.26  697.31  -76.04 (VIOLATED)
  result_valid (output)                 671.26  701.14  -29.88 (VIOLATED)
  g_dimension[3].u_dimension.field_reaches[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1096.84 1120.95  -24.11 (VIOLATED)
  g_dimension[0].u_dimension.memory_address[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1075.72 1089.32  -13.60 (VIOLATED)

The two port paths still ran through the synchronizers' clears (65.5 ps in the
clear of ``u_stream_port_reset`` stage 2), since the timer takes every path
and cannot see that the pin's own gate has closed the port by then. With that
path left out, ``s_axis_tready`` still missed by 20.5 ps: synthesis had merged
the pin's AND with the synchronizer's test bypass into an OA222, an inverter
and an AND3, so the reset passed the feed buffer, an inverter and three gates
(125 ps of cells against 105 ps of budget).

The 13 internal ends were the match stage's comparators (issue fields to
``field_reaches``, chains of six OA332 cells in LVT with two hold buffers of
31 ps each at the end) and the interval address adders. The repair log said
why they stayed::

  [INFO RSZ-9945] The repair goes by the worst end, so some of the 45 ends that miss may be within reach.

The worst end was the reset path, which the repairs cannot touch (the reset
nets are held), so the repairs stopped short of the ends behind it.

g1: a last gate on the reset pin, and every reachable end repaired
------------------------------------------------------------------

Three changes, one for each cause. The placement stage gives each of the two
ports an AND2 (SLVT) on ``core_rst_n`` as its last gate and ties the reset's
other inputs in the cone that only the port reads to their value with the
reset high (three per port), which keeps the function. The functional
constraints leave out only the assertion through the synchronizers' clears.
The repairs close every reachable end. The build met setup and missed removal::

  extracted slow: setup WNS 14.0 TNS 0.0, hold WNS -7.4 TNS -11.8 ps
  extracted window slow setup core_rst_n to s_axis_tready 32.6 ps
  extracted window slow removal u_stream_port_reset -7.4 ps
  extracted slow core_clk: 14741 registers, arrival 326.4 to 350.5, mean 334.4 ps

The tree had come out 61 ps later than the derivative's (mean 273.3 ps at
SS), ten levels deep against nine, and the stream synchronizer's flop sat on a
late leaf. A clock tree stage run on g1's placement showed the cause: the tree
builder delays the whole tree when it builds for 833 ps. On the same placement
it gave a latency of 347 to 362 ps at 833 ps, 300 to 316 ps at 909 ps, and
303 to 322 ps at 833 ps built without looking at the data paths, and the
repair after the tree ended at +2.6 ps untimed against +2.0 ps timed.

g2 and g3: an untimed tree, and delayed clears
----------------------------------------------

g2 built the tree untimed (mean 291.6 ps at SS) and added delay buffers in
front of the synchronizers' clears before the ECO stage's repairs. Its
measurement there read +17.6 ps, yet the finish stage read -3.9 ps, since the
repairs, the legalization and the rerouting after it moved the clock at that
flop by about 21 ps. g3 moves the step after the ECO stage's routing and
extraction, reads the reference pins again as sign-off does, adds one buffer a
step, and routes the new nets on their own::

  eco: u_stream_port_reset clears behind 1 delay buffers, removal -4.4 to 19.1 ps
  eco: u_result_port_reset clears behind 1 delay buffers, removal 7.0 to 31.9 ps
  extracted slow: setup WNS 15.4 TNS 0.0, hold WNS 18.5 TNS 0.0 ps
  extracted fast: setup WNS 77.8 TNS 0.0, hold WNS 10.8 TNS 0.0 ps

The whole sign-off run on g3 passed timing (setup +17.9 ps, hold +11.1 ps),
``frozen`` (ports, pins, pin order and outline of the derivative), bench
(600.2 Mpps), DRC and LVS, and failed three checks::

  ERROR power        0 of 1 items passed, 354 s
        error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.833, ...
  FAIL  electrical   11 of 13 items passed, 548 s
        fail slew/func/SS: 48 pins over; worst u_extractor.contexts[1].u_gate.u_cell/SE 0.3569 ns (at most 0.32)
  ERROR record       0 of 1 items passed, 0 s

The workload's name had to carry the bench's period argument. The slew was the
scan enable: the tree builder had moved the extractor's clock gates about
90 um from the enable buffer that placement gave them, and the enable tree is
held through the repairs from the tree on (as in the derivative). The flow
holds ``scan_en`` at 0, and with a constant the timer read 128 ps on that pin;
with the enable free it read 362 to 389 ps.

g4: the scan enable repaired with the enable free
-------------------------------------------------

Before the enable tree is held in the tree, route and ECO stages, the grade
repairs slews once with ``scan_en`` free. The two clock gates' SE edges fell
to 99 to 103 ps, and the rest improved as well::

  extracted slow: setup WNS 23.4 TNS 0.0, hold WNS 19.5 TNS 0.0 ps
  extracted fast: setup WNS 79.1 TNS 0.0, hold WNS 10.7 TNS 0.0 ps

.. list-table:: Flow figures at the finish stage, ps
   :header-rows: 1

   * - Figure
     - derivative (909 ps)
     - g0
     - g1
     - g3
     - g4
   * - setup WNS, SS
     - +0.8
     - -76.0
     - +14.0
     - +15.4
     - +23.4
   * - hold WNS, SS / FF
     - +9.4 / +12.5
     - +13.5 / +11.8
     - -7.4 / +12.8
     - +18.5 / +10.8
     - +19.5 / +10.7
   * - ``core_rst_n`` to ``s_axis_tready``, SS early
     - +0.8
     - -76.0
     - +32.6
     - +36.0
     - +36.6
   * - ``core_rst_n`` to ``result_valid``, SS early
     - +33.9
     - -29.9
     - +75.3
     - +73.9
     - +83.2
   * - removal, stream / result synchronizer, SS
     - +28.2 / +30.1
     - +13.5 / +15.6
     - -7.4 / -4.4
     - +19.3 / +32.5
     - +19.5 / +32.9
   * - ``axil_clk`` lead, SS / FF
     - 16.9 / 11.6
     - 17.9 / 11.0
     - 17.4 / 9.7
     - 18.2 / 11.8
     - 15.8 / 11.3
   * - ``core_clk`` mean arrival, SS / FF
     - 273.3 / 162.9
     - 313.1 / 185.1
     - 334.4 / 197.9
     - 291.6 / 175.3
     - 292.8 / 176.1

Clock arrival against the derivative
------------------------------------

The views comparison of g4 with the derivative (``make views-compare-grade``)
gives the mean arrivals of both clocks from each side's netlist, SPEF and
constraints::

  core_clk   SS        273.3    292.8   +19.4  14741, beyond 10 ps
  core_clk   TT        202.5    218.1   +15.5  14741, beyond 10 ps
  core_clk   FF        162.9    176.1   +13.2  14741, beyond 10 ps
  axil_clk   SS        256.5    277.0   +20.5  96, beyond 10 ps
  axil_clk   TT        190.0    205.6   +15.6  96, beyond 10 ps
  axil_clk   FF        151.4    164.8   +13.5  96, beyond 10 ps

The plan holds them within 10 ps or asks for the reason. The same tree built
at 909 ps on the grade's placement was 14 ps later than the derivative's tree
at the tree stage, so most of the difference comes from the placement at
833 ps, which spreads the registers otherwise. Smaller leaf clusters (12
registers, as the derivative's tree has on average) made it 8 ps later still.
The integration notes give the difference and what the chip does with it.

Congestion of the rule vectors
------------------------------

``make congestion-report`` rebuilds the figures of run d6-congestion from the
placed database (a global route at the flow's settings, by region, less a
route with no net) and the final DEF (the pair vectors' wires). On the
derivative it gives the recorded figures again, apart from the centre box,
which the script now finds from the floorplan (x 134.4 to 194.4 um, 5.6 um
west of the record's hand-drawn box, which gives 31.9% and 22.7% with the same
script). Both levels, on the builds of the record run's commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willemite_cls_d6``
     - ``willemite_cls_d6_1200``
   * - M6 / M7 usage and tracks over, whole die
     - 35.2% (192) / 20.2% (18)
     - 37.3% (119) / 17.9% (6)
   * - M6 / M7, south band
     - 40.3% (48) / 14.3% (1)
     - 39.7% (55) / 13.7% (4)
   * - M6 / M7, middle channel of the south band
     - 47.1% (9) / 67.3% (1)
     - 49.6% (11) / 64.6% (4)
   * - M6 / M7, centre
     - 32.4% (0) / 20.3% (0)
     - 72.5% (0) / 39.2% (0)
   * - pair-vector wire, share on M6 / M7
     - 52,064 um, 46.5% / 8.6%
     - 51,595 um, 45.0% / 7.1%
   * - all signal wire, share on M6 / M7
     - 808,831 um, 21.4% / 8.2%
     - 813,330 um, 22.1% / 6.5%
   * - vector wire outside the south band, nets across the middle band
     - 7.4 um, 0
     - 9.8 um, 0
   * - final AND (256 cells), x range and median y
     - 154.1 to 173.6 um, 4.05 um
     - 154.1 to 173.8 um, 3.64 um
   * - M6 wires across interval SRAM 2 (vectors), on free tracks
     - 275 (227) on 704
     - 280 (238) on 704

The grade routes its vectors as the derivative does, with the final AND in
the middle channel of the south band and no vector across the middle band.
Its centre is fuller (72.5% of M6 at global route, no track over), which the
detailed router took with no violation.

Placed cells by kind
--------------------

``make cell-kinds`` counts each level's final DEF against its synthesized
netlist, and fails when a cell fits no kind or the kinds do not add up to the
DEF's count. On the builds of the record run's commit:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``willemite_cls``
     - ``willemite_cls_d6``
     - ``willemite_cls_d6_1200``
   * - synthesized logic (kept, resized or re-thresholded)
     - 39,499
     - 43,097
     - 42,260
   * - scan flops and the scan chains' and enable tree's buffers
     - 17,749
     - 21,054
     - 21,398
   * - timing repair
     - 5,550
     - 6,087
     - 7,028
   * - hold repair (the grade's removal delays among them)
     - 3,945
     - 5,785
     - 6,346
   * - clock trees, SRAM clock and delay buffers
     - 1,069
     - 1,463
     - 1,149
   * - port buffers, reset feed and bypass cells
     - 773
     - 771
     - 788
   * - tie cells
     - 21
     - 17
     - 26
   * - the grade's pin reset gates
     - 0
     - 0
     - 2
   * - placed standard cells (without taps and SRAMs)
     - 68,606
     - 78,274
     - 78,997
   * - taps and row ends, SRAMs
     - 5,139, 11
     - 5,683, 12
     - 5,683, 12
   * - synthesized standard cells
     - 53,126
     - 58,588
     - 58,000

Scan takes the largest share of the added cells: 14,827 flops are swapped for
scan flops under their own names, and the chains carry 5,088 (derivative) and
5,504 (grade) hold buffers, since a scan input is a short path from the flop
before it.

What was not run
----------------

The comparators' paths, the closest internal ends, were not moved by hand:
the repairs closed them once the reset path stopped holding the repairs back.
No SLVT share was targeted by hand either. The whole sign-off of g4 is in the
release runs.
