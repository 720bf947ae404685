Willemite-CLS design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show, R1 to R11. The plan was reviewed again after the
decisions taken between the units (key issue, bank allocation, table access and
reset timing), and six more cases held, S1 to S6. Every fault is fixed in the
specification, and no requirement was eased.

The bench runs named below are ``workload``, ``random``, ``mixed``, ``tables``,
``reset_core``, ``reset_axil``, ``reset_both``, ``malformed``, ``latency``,
``fields`` and ``readback``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-beat packets with one extension header and ``result_ready`` high.
       Issue waited for room in a two-entry skid buffer, which frees an entry
       about nine cycles after issue, so the block gave 244 to 275 Mpps.
     - serious
     - Result FIFO of eight entries ahead of the skid buffer, its depth
       derived from the credit loop.
     - ``workload`` (550 Mpps or more), ``latency`` (walks ending in
       consecutive cycles lose no cycle)
   * - R2
     - Parse-graph write during traffic. Every step reads the single-port SRAM,
       so a write waiting for a free cycle never completes, and a 32-bit write
       would clobber the other half of the row.
     - serious
     - 64-bit staging register, and the scheduler gives up a walker slot for
       the access.
     - ``tables`` (row writes during the workload, responses, effect of the
       new rows, lost slots)
   * - R3
     - A one-cycle core pulse launched on the wrong core edge is missed by
       ``axil_clk``, and a one-cycle AXI4-Lite request is taken twice.
     - serious
     - Phase marker from an ``axil_clk`` toggle register sampled in the core.
     - ``tables`` (every access at both phases), ``reset_core``,
       ``reset_axil``
   * - R4
     - A non-first fragment reuses the context of a TCP packet to port 22 that
       hit rule 17, stops at the fragment header with port 22 still in its key,
       and hits rule 17. The same follows an exception or ICMPv6.
     - serious
     - Every dimension is loaded at allocation, and the result carries the end
       reason.
     - ``malformed`` (fragments, ICMPv6 and each exception after packets that
       filled every dimension), ``random``
   * - R5
     - A routing header with four segments and TCP is 132 bytes, three beats
       with one extension header, so a stream of them gives 367 Mpps, not the
       claimed two cycles a packet.
     - minor
     - The cost is max(2, beats, *n* + 1), and 550 Mpps is stated for two-beat
       packets with one extension header.
     - ``mixed`` (three-beat phase at the beat-limited rate), ``workload``
       (packet mix stated)
   * - R6
     - A 100-byte packet with a 168-byte hop-by-hop header follows an
       eight-beat packet in its context. Step 2 reads the old packet's bytes
       and matches on its ports, or waits for ever for a missing beat.
     - serious
     - Received length per context, steps wait for their beat or the packet's
       end, and truncation ends the walk.
     - ``malformed`` (truncated, under 40 bytes and past 512 bytes, each after
       a long packet in the same context)
   * - R7
     - ``core_rst_n`` asserted 0.3 ns after an edge leaves a registered
       ``s_axis_tready`` high, so a beat is taken during reset. An AXI4-Lite
       write accepted before a core reset gets no response.
     - serious
     - Ready outputs gated by the synchronizer outputs of every domain behind
       them, SLVERR for accesses the core reset cleared, stale core responses
       dropped.
     - ``reset_core``, ``reset_axil``, ``reset_both`` (asserted in each cycle
       of a transfer and in mid-traffic)
   * - R8
     - One free list in order. A late return makes packets in contexts 4 and 8
       write bank 0 for four cycles running, and the walker loses slots for
       good.
     - serious
     - Per-bank free lists (allocation rule refined by S6).
     - ``workload`` after a burst of long chains, ``mixed``
   * - R9
     - Match stage 1 at SS with a 16-way context select and a 200 um key route
       needs about 941 ps against 909 ps.
     - serious
     - Issue register beside the dimensions, eight stages from it to the port.
     - Signoff timing at SS with scan, gates, OCV and uncertainty,
       ``latency`` (eight-cycle bound)
   * - R10
     - Six dimensions give about 46,000 cells and seven about 50,500, so the
       sizing rule picks seven, which the floorplan did not place.
     - serious
     - Floorplan and vector tree laid out for 4 to 7, an odd last SRAM alone
       with its own channel.
     - First synthesis at the chosen value and its neighbours in runs/, the
       floorplan check on the placed design
   * - R11
     - A 0.544 um M7 strap blocks 11 tracks for 8.5 of metal, so 10% of the
       width per rail takes about 26% of the M7 tracks.
     - minor
     - M7 straps on 9% per rail and M5 on 12%, for about the same drop. The
       balanced grid of the frozen outline has M7 at 8.5% per rail (22.1% of
       the tracks).
     - Track-share check on the routed grid, signoff IR
   * - S1
     - A table write takes the single SRAM port from a key already in the
       match pipeline.
     - serious
     - The access travels down the pipeline in the held issue slot.
     - ``tables`` (writes during the workload, every result checked against
       the old or the new tables), ``random``
   * - S2
     - A truncated header is classified from bytes never received.
     - serious
     - Truncated when any used byte is at or past the received length.
     - ``malformed``
   * - S3
     - A completed key overwrites the one waiting in a held issue register.
     - serious
     - The context is left unchanged and the step repeats.
     - ``malformed`` (walks ending together while table writes hold key
       issue), ``tables``, ``workload``
   * - S4
     - Asynchronous gating of ready can fall just before the master's edge,
       and the master hangs on a handshake the block never took.
     - serious
     - Resets asserted 100 to 200 ps after an ``axil_clk`` edge, the assertion
       path timed against the port budgets through synchronizers of their own
       beside the gated pins (the AXI4-Lite one on ``axil_clk``), and the
       ready gate released from an ``axil_clk`` register.
     - ``reset_core``, ``reset_axil``, ``reset_both``, signoff port budgets
   * - S5
     - The skew between the two clock ports is unspecified, so transfers
       between the clocks are not closed at the chip.
     - minor
     - A maximum arrival difference, given in the interface description and
       added to the inter-clock uncertainty, as a chip-integration requirement.
     - Signoff timing with the constraints' inter-clock uncertainty
   * - S6
     - Strict bank alternation puts long walks in one bank on mixed traffic
       and misses the packet cost.
     - serious
     - The bank with fewer unfinished contexts, alternating on a tie.
     - ``mixed`` (rate against the model's cycle count)

Release 1.1
-----------

The plan for release 1.1, an ECO of release 1.0 that keeps its ports, pin
shapes, pin order, outline and logic, was reviewed once by reading, looking
for faults between the parts of the ECO. Five cases held, E1 to E5, and each
was fixed in the plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The paired M6 ties, taken in through the grid stage, rerun scan and
       placement, and the chains are stitched again by location. The logic
       then differs from release 1.0 and the chip's test patterns no longer
       fit, while the grid and scan checks still pass on stages that the
       released layout no longer comes from.
     - serious
     - Release 1.1 is one scripted ECO stage on release 1.0's finished
       database, so the chains keep their order and lengths. The floorplan
       check, with its grid balance and scan chain items, and its damaged
       copies run on the released layout.
     - Signoff ``frozen`` (logic, ports, pins, pin order, outline), own check
       ``floorplan`` on the final DEF, ``bad-floorplan`` (five damaged copies
       of the final DEF), ``scan_shift`` on the final netlist
   * - E2
     - A start database built from the old commit depends on the history and
       can read the head's exported make variables, so the frozen check may
       compare release 1.1 with itself.
     - serious
     - The head keeps release 1.0's stages unchanged and rebuilds the start
       from them. Its DEF and netlist are compared with the checksums of
       release 1.0's clean build before the ECO reads the database.
     - ``make start`` (checksum comparison, seen to fail on a wrong
       checksum), the frozen figures of the release run
   * - E3
     - ``make signoff`` writes the record, and a release run straight after
       it compares with figures just written, so its record check cannot
       fail.
     - minor
     - The record is committed from a first run in a clean checkout, and the
       release run starts from that commit without writing it.
     - Release record of 1.1 (the commits of both runs), signoff ``record``
   * - E4
     - The rise in IR drop of release 1.0 was put down to fewer M6 to M7
       vias, but the via count is ties times M7 straps, so no trial can
       separate the vias from the ties or the M7 pitch.
     - minor
     - The question is the tie count against the M7 pitch, settled by IR
       trials at the old pitch and with one more tie pair per rail. Only the
       ties may change in release 1.1.
     - IR trials in the run record of release 1.1, signoff ``ir``
   * - E5
     - The comparison of the views covered input setup and clock-to-output
       only, so it would show no change on the reset-to-ready and
       reset-to-valid arcs that release 1.1 changes, nor on hold at FF.
     - minor
     - The comparison takes those input-to-output arcs and the min arcs at
       FF, with release 1.0's views built from the start.
     - ``make views-compare``, ``views-damaged`` (hold and reset-arc faults)

Release 2.0
-----------

The plan for release 2.0, which adds the six-dimension derivative
``willemite_cls_d6`` beside release 1.1's level, was reviewed once by reading,
looking for faults in ordinary operation, at limits and mode changes, and
against the budgets. Four cases held, D1 to D4, and each was fixed in the plan
before work began. The outline arithmetic, the IR and track estimates, the
three pair vectors to the centre and the chain lengths were worked again and
held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top declared ``DIMENSIONS = 5`` and read no define, and a design
       description cannot override a parameter. Sign-off would run the
       bench, coverage, mutants and equivalence of the derivative at five
       dimensions and pass, while a layout built at six fails equivalence, or
       a layout left at five puts eleven SRAMs on the larger die.
     - serious
     - The top's default comes from the configuration define
       ``CLS_DIMENSIONS``, which defaults to 5. The derivative's design
       description sets it to 6, and synthesis, the equivalence reference,
       the simulator and sign-off all take it from there. The floorplan check
       fails on any SRAM count but the level's (twelve for the derivative).
     - Sign-off ``bench`` (the testbench reads the count from the ID
       register), ``equiv`` and ``rtl`` of the derivative; own checks
       ``floorplan`` (item ``sram_count``), ``reset_x`` and ``scan_shift`` at
       six; release 1.1's synthesized netlist unchanged byte for byte
   * - D2
     - Release 1.1's level is built as release 1.0's stages, a start checked
       by checksum and the second ECO stage, with its outline and paired ties
       in shared scripts. The derivative built through them stops at the
       start check or lands on the released die, and moving the figures into
       the shared scripts breaks release 1.1's rebuild.
     - serious
     - Each level has a settings file (flow/levels). The derivative runs
       floorplan to finish with the paired ties drawn in its grid stage, with
       no start, second ECO stage or frozen table. The shared scripts keep
       release 1.1's values as defaults.
     - ``make final-checksums`` on release 1.1's level (its final DEF and
       netlist against the checksums of release 1.1), the start checksums and
       sign-off ``frozen`` in every release run of release 1.1
   * - D3
     - The assertion of ``core_rst_n`` to ``s_axis_tready`` and the removal
       check at the same synchronizer clear share one feed. A reset pin beside
       the ready pin gains setup and loses about as much removal, which stood
       at +10.4 ps. The floorplan check also held release 1.1's pin order.
     - serious
     - One window holds reset-to-output setup in both readings of the
       reference clock, removal and recovery at both port synchronizers at SS
       and FF, and the ``axil_clk`` lead within 20 ps. The derivative has its
       own pin order, shared by its floorplan script, floorplan check and
       abstract.
     - Own check ``reset_window`` on the derivative's finished layout, sign-off
       ``slack`` and ``clocks``, the view check's pin order
   * - D4
     - Both levels handed off a LEF macro, a Liberty cell and a GDS top cell
       named ``willemite_cls``, with different outlines and pins, so a merge
       that holds both could take the wrong one without a warning.
     - serious
     - Every view of the derivative carries the cell name
       ``willemite_cls_d6``, and the view check reads that name.
     - ``make views LEVEL=willemite_cls_d6``, ``views-damaged`` (a GDS under
       the other level's name fails)

Release 2.1
-----------

The plan for release 2.1, which lays out the derivative again at 1.2 GHz as
the third level ``willemite_cls_d6_1200`` on the same outline and pins, was
reviewed once by reading, looking for faults in ordinary operation, at limits
and mode changes, and against the budgets. Five cases held, S1 to S5, and each
was fixed in the plan and in the grade's limits before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port budgets scaled with the period (330, 413, 367 and 734 ps) gave
       every port path 30 to 66 ps that the requirements do not give. The
       worst path, ``s_axis_tvalid`` to the header buffer's address, would
       have had to gain 16 ps instead of 46.
     - serious
     - The grade keeps the requirements' budgets in picoseconds (360, 450,
       400 and 800 ps), in its limits too.
     - Sign-off ``sdc`` and ``slack`` of the grade against its limits; the
       port groups of the finish stage's log
   * - S2
     - ``core_rst_n`` to ``s_axis_tready`` passed by 0.8 ps at 0.909 ns
       through 186 ps of SLVT cells, the synchronizer's clear among them. At
       0.833 ns that path misses by about 75 ps and ``result_valid``'s by
       about 42 ps, and neither thresholds nor a shorter feed close it.
     - serious
     - The specification derives the window at 0.833 ns. The stream and
       result port gates also take the reset pin's level behind the
       configuration define ``CLS_PIN_RESET_GATES``, whose default keeps
       release 2.0's netlists. Only the assertion through the clears is left
       out of setup, with a proof on the layout's netlist.
     - Own check ``reset_window`` with the proof (and its damaged copy);
       sign-off ``bench``, ``equiv``, ``rtl`` and ``gatesim`` of the grade;
       ``reset_x`` and ``scan_shift`` on the grade; the final checksums of
       releases 1.1 and 2.0 in every run
   * - S3
     - Scaling the reset contract (100 to 200 ps after an ``axil_clk`` edge)
       would have let the chip's unchanged controller deliver a reset 17 ps
       later than the grade is timed for, and a scaled floor took 8.4 ps from
       every removal check.
     - serious
     - The reset contract stays 100 to 200 ps.
     - The reset ports' delays in the functional constraints; own check
       ``reset_window`` (removal and recovery at SS and FF)
   * - S4
     - Port budgets count from each clock's mean arrival, to which the
       chip's tree is balanced, yet the plan used the insertion delay as a
       lever and compared only pins between the grades, with one cell name
       for both sides.
     - serious
     - The grade holds the mean arrivals of both clocks within 10 ps of the
       derivative's at SS, TT and FF, or the integration notes give the
       difference and its reason. The comparison takes a cell name for each
       side.
     - ``make views-compare-grade`` (pins equal, arrivals side by side and
       flagged beyond 10 ps) and its damaged copy; the integration notes'
       section on the grade
   * - S5
     - On the fixed core the cells could grow only 0.7% before the starting
       utilization passed 48.0%, while the plan left it unchecked.
     - serious
     - The grade keeps the derivative's synthesis settings; any netlist must
       start between 47.5% and 48.0%.
     - The floorplan check's ``utilization`` item on the grade's floorplan,
       held to 47.5% to 48.0% (47.8%); sign-off ``goals`` (die area)


Release 1.2
-----------

The plan for release 1.2, which brings the port gates on the reset pin to the
five-dimension level as a functional ECO of release 1.1's routed layout, was
reviewed once by reading, looking for faults in ordinary operation, at limits
and mode changes, and against the budgets. The patch held as logic: in
functional mode the gated ready equals the RTL with the define, and in test
mode the new gate gives what the tied bypass gave. Three cases held, F1 to F3,
in how the plan fits the build and the checks, and each was fixed in the plan
before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The define in the level's design description would reach synthesis,
       so that ``make`` could no longer rebuild release 1.0 and its start
       checksums would miss. In the flow's settings it would change 1.0's
       timing-driven stages, and in sign-off's ``func`` mode alone CI's early
       run on 1.0's placement would except a path that is real there.
     - serious
     - Releases 1.0 and 1.1 keep their description and settings. Release
       1.2 has a description of its own, read by the ECO stage's checks,
       benches and views, and sign-off's ``func`` mode takes the exception
       from a variable that CI's early run sets to 0.
     - The start and release 1.1 checksums in every ``make``; CI's early
       sign-off of release 1.0's placement without the exception; sign-off
       ``bench``, ``equiv`` and ``rtl`` of release 1.2 with the define
   * - F2
     - Sign-off would compare 1.2's final netlist, which descends from
       release 1.0's synthesis, with a fresh synthesis with the define.
       Their structures differ, and undecided points fail the comparison.
     - serious
     - The ECO script patches release 1.0's synthesized netlist as it
       patches the layout, and that netlist is sign-off's synthesized
       netlist. The synthesis with the define only shows what changed.
     - Sign-off ``equiv`` against the patched netlist; ``make final-equiv``
       against the RTL with the define; ``make scope-equiv`` against release
       1.1 with ``core_rst_n`` high, and its damaged copy; ``make
       define-changes``
   * - F3
     - The views comparison would count any change of 0.05 ps, yet the new
       gate adds about 20 ps to two clock-to-output arcs and a change at a
       tree's root moves every arc of that clock's ports, so a correct ECO
       would fail or be waived unchecked.
     - serious
     - Each port group's arcs may move by its clock's change in mean
       arrival, shown side by side, and the two gated ports' clock-to-output
       arcs also by the gate's delay. Only arcs from ``core_rst_n`` may
       change beyond that.
     - ``make views-compare`` (release 1.1 against 1.2) and its damaged copy

Release 1.3
-----------

The plan for release 1.3, which clocks each SRAM of the five-dimension level
through a gate of its own, enabled by its chip enable, in a new layout on
release 1.2's outline and pins, was reviewed once by reading, looking for
faults in ordinary operation, at limits and mode changes, and against the
budgets. The gating held as logic: every SRAM kind takes its chip enable from
a register at the macro's pins, so the gate and the macro see the same value,
and every access kind, a reset and the first cycle after it behave as in 1.2.
The saving was recomputed at about 11.8 mW. Four cases held, P1 to P4, and
each was fixed in the plan before work began. The plan's statement that the
SRAMs are clocked as in 1.2 in ``test_mode`` was also wrong, since the gates'
test input is ``scan_en``: in capture the SRAMs follow their chip enables, as
every gated register does.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The register clock-gate wrapper (an ICGx1) driving the macro's 25 fF
       clock pin alone gives about 220 ps of slew at TT and 360 ps at SS,
       past the clock slew bar and the end of the macro's clock tables
       (227 ps), and the flow never resizes a clock gate.
     - serious
     - The SRAM gate is a wrapper of its own around an ICGx8DC, set beside
       the macro's clock pin. The specification gives the slew and the gate's
       delay at the pin at SS, TT and FF.
     - ``make sram-clock-report`` on the final layout; sign-off ``timing``
       (clock slew); the README column
   * - P2
     - Nothing held the mean clock arrivals within 10 ps of 1.2's. A fresh
       placement and tree on a fixed outline came out 13 to 21 ps later on
       the grade, and the chip takes 1.3 in place of 1.2 without rebalancing.
     - serious
     - After the tree, and again on extracted wires in the ECO stage, the
       ``core_clk`` root is trimmed to 1.2's mean arrival at SS and the
       ``axil_clk`` chain to its lead.
     - The trim lines in the tree and ECO stages' logs; ``make
       views-compare`` (release 1.2 against 1.3) failing beyond 10 ps, and
       ``make views-compare-arrivals-damaged``
   * - P3
     - One ``power.macro_mw`` figure per master goes onto every instance, so
       sign-off's ``power_mw`` would read above 1.2's while the power falls,
       and the 40 mW target had no check. An allowance typed in from an
       earlier run can leave an SRAM below 3 mW in the IR run.
     - serious
     - The target is a formula goal of the level's configuration,
       ``power_mw`` less each master's allowance times its instances. A
       project check on the same run's instance list gives the power by unit
       and fails when an SRAM counts below 3 mW in the IR run. The README
       shows both figures.
     - Sign-off ``goals``; ``make power-units`` after the sign-off run, and
       ``make bad-power-units``
   * - P4
     - Release 1.0's tree stage takes every macro's clock pin off the tree
       and hangs it on a tree net through a buffer, which on the gated
       netlist would leave every gate without a load and clock each macro at
       every edge. An assertion bound to the SRAM wrappers cannot exist in a
       flat netlist, and the scope check compared RTL with RTL.
     - serious
     - The tree stage takes each gate's clock pin off the tree, counts the
       gate's delay in its choice of tree net, and trims above the gate. A
       structural check holds each macro clock net to its gate, the gate's
       enable to the chip-enable net and its test input to ``scan_en``. The
       gating assertion binds to the macro modules, which the RTL and the
       netlist share, and its failing copies are made on both.
     - Own check ``sram_clock_gates`` on the final DEF and ``make
       ci-sram-clocks`` in CI, with ``make bad-sram_clock_gates``; own checks
       ``sram_gating`` and ``sram_gating_final`` with their damaged copies;
       ``make scope13`` and ``make scope13-damaged``

Release 1.4
-----------

The plan for release 1.4, which puts every level's power and IR sign-off on a
window of the workload run at line rate, was reviewed once by reading, with
the requirements, the whole plan and the sign-off command's description of
its power, IR and workload window, looking for faults against the limits and
budgets and in how the figures are read against them. Four cases held, L1 to
L4, and each was fixed in the plan before work began. A fifth candidate, the
window's fallback to the whole traffic when sign-off cannot give the activity
of 95% of the pins, was checked against the command's description and left as
planned. In the event the window gave that activity on every level.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan dropped release 1.3's 40 mW goal when the line-rate figure
       missed it. In the window about seven SRAMs are enabled a cycle, so
       ``sram_own_power_mw`` reads 40 to 46 mW, while the 40 mW had stood
       19% below release 1.2's whole-run figure, and release 1.2 reads about
       52 to 54 mW in the same window.
     - serious
     - The goal keeps its meaning as a saving on the same window: release
       1.2's rebuilt layout runs through sign-off's power check with the
       window, and ``sram_own_power_mw`` is at most 81% of that figure,
       named with its run in the configuration. The README gives both
       readings.
     - Sign-off ``goals`` (43.97 against 45.08 mW); ``make power-release12``
       in every run of the level, which fails unless the goal stands at 81%
       of release 1.2's ``power_mw`` (55.659 mW)
   * - L2
     - The plan read the IR run as taking the gated SRAMs at a third of
       their activity, but sign-off adds ``macro_mw`` to every instance, so
       only the logic's share was diluted. ``power_mw`` holds about 14 mW of
       allowance that the chip does not draw, about 110 mW over eight blocks.
     - moderate
     - The chip's figure for release 1.3 is ``power_mw`` less the
       allowance, and the IR run's current is given apart under that name.
     - The integration notes' *Power* (line-rate power, rail current for
       eight blocks, IR-run current, whole-run figures named as such); ``make
       power-units``
   * - L3
     - A new layout was held within 10 ps of the layout before it, so the
       reference would drift from release to release while the chip's tree
       was never rebalanced.
     - serious
     - A new layout holds each clock's mean arrival at SS, TT and FF within
       10 ps of the level's first release (1.0, 2.0 and 2.1).
     - Not exercised in release 1.4: every level passed the IR limit in
       the window and kept its layout (runs/2026-12-25-line-rate-power.rst).
       Release 1.5's layout is held to it by ``make views-compare-first``
       (G3)
   * - L4
     - The fix for a drop above 2.5% named more M6 ties and a lower placement
       density. The grid is fed from the north and south edges, so a drop in
       the middle goes with the straps' north-south conductance; east-west
       ties add none, and density does not change the current.
     - serious
     - A mid-block drop is fixed with full-height M5 straps over the worst
       columns, and M6 ties only where the map shows the drop between
       straps.
     - Not exercised (no level above 2.5%). The drop maps of every level
       (``make ir-maps``, doc/ir) and the cause of release 1.3's rise, the
       M6 ties' distance from the feeding edges, in the same run record

Release 1.5
-----------

The plan for release 1.5, a metal-only ECO of release 1.3's routed layout
that lays release 1.2's paired M6 ties again, was reviewed once by reading,
with the requirements, the whole plan, the run records of release 1.1's tie
ECO and of the line-rate power runs, the ECO and grid scripts and the sign-off
command's description of its frozen check, ECOs and IR. It confirmed the
grid stage's numbers for the ties, the track shares, the trial's current and
drop, and the lowest SRAM in the IR run. Five cases held, G1 to G5, and each
was fixed in the plan before work began. The review also noted that release
1.3's build folder must not be the ECO's output, since the ECO's last stage
would overwrite the start that the checksums and the frozen check read; the
ECO reads a checked copy (``build/r15/release13``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fallback for a cell change kept the fillers and moved
       ``[frozen]`` to placement with the changed cells excepted. A resized
       cell or a hold buffer needs free sites, and sign-off's placement item
       counts a removed filler as a removed start cell.
     - serious
     - Only the fillers beside changed cells are removed and refilled, and
       those fill instances are excepted by name with their reason.
     - The ECO's only cell changes are 18 clock buffers that moved to SLVT in
       place, with their footprint and wires, so no filler was touched.
       Sign-off's ``frozen`` keeps ports, pins, pin order, outline, netlist,
       clock tree, placement and logic with those 18 excepted by name
   * - G2
     - The clock tree was frozen but its wires were not held. The router
       takes up every net in a tie's way and moves clock trunks and
       neighbours with them; a branch reroute once undid a lead trim, and
       release 1.1's reroute alone moved the ``axil_clk`` lead from 18.3 to
       20.1 ps. The kept figures left out the SRAM leads.
     - serious
     - The clock wiring is held as special wiring while the changed nets
       route, and spliced back. A clock net in a new tie's way is routed
       again and trimmed to release 1.3's root arrival and SRAM leads on
       extracted wires, with the trim cells named. The SRAM leads are kept
       figures.
     - The tie ECO stage: 986 clock nets held and spliced back, and
       ``flow/splice_wiring.py --compare`` in the stage fails unless each
       one's wiring equals release 1.3's (seen to fail on the routing
       session's DEF); 112 clock nets in the ties' way routed again, 18
       trim cells listed in ``trim_cells.txt`` and the configuration; SRAM
       leads 37.2 to 41.3 ps at SS (release 1.3: 37.6 to 41.5)
   * - G3
     - Arrivals were to stay within 10 ps of release 1.0, but the views were
       compared only with release 1.3's, and the comparison judges the views
       it is given. A layout 8 ps from release 1.3 could pass while 13 ps
       from release 1.0.
     - serious
     - Arrivals are compared with release 1.0's views in the same run with
       the 10 ps limit, and the change against release 1.3 is listed beside
       them.
     - ``make views-compare-first`` (against release 1.0: ``core_clk``
       +4.1, +4.0, +4.6 ps and ``axil_clk`` +4.9, +3.1, +2.1 ps at SS, TT
       and FF) and ``make views-compare`` (against release 1.3: +0.5, +1.2,
       +1.8 and +0.6, +0.4, +0.3 ps)
   * - G4
     - The ECO's own timing read only the functional constraints, which hold
       ``scan_en`` at 0 and so hide the enable tree's slews and shift-mode
       hold. A rerouted enable or scan net would first fail at sign-off.
     - moderate
     - After the reroute the ECO reports the ``scan_en`` tree's slews with
       the enable free and hold in ``shift`` at SS and FF, for release 1.3
       and the ECO alike.
     - The ECO's timing logs: worst ``scan_en`` tree slew 296.1 ps (release
       1.3: 293.3 ps); shift hold +16.7 ps at SS and +6.6 ps at FF (release
       1.3: +10.6 and +13.6 ps); sign-off's ``slack`` in both modes
   * - G5
     - The 2.2% target was to be held by a project check reading sign-off's
       IR run, a wrapper of a check that the command makes, and a tighter
       ``ir_drop_pct`` limit is refused next to the locked one.
     - moderate
     - The target is a goal on sign-off's ``ir_drop_pct`` (at most 2.2) in
       the level's configuration.
     - Sign-off's ``goals`` in every run of the level
