Release 1.3 power and layout
============================

Release 1.3 clocks each SRAM of ``willemite_cls`` through a gate of its own,
enabled by the macro's chip enable, and lays the level out afresh on release
1.2's outline, pins and grid. This record covers the power breakdown that the
change rests on, written down before the layout, and the working builds
r13-build-a to r13-build-c with their trial sign-off runs (build/r13 in the
working checkout, 8 threads, commits 30ccd00 to b30825d with the working
changes named below). The release runs are in runs/release-1.3.rst.

Release 1.2's power by unit
---------------------------

Sign-off's power check of release 1.2 (run release-1.2, commit c98d34e) read
49.24 mW at TT on the bench's workload. ``make power-by-unit`` sorts its
instance list by unit, with the clock nets taken from the final DEF (1,124
nets marked as clock), and the units add up to ``power_mw`` exactly:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Share
   * - header-buffer SRAMs
     - 4
     - 12.749
     - 25.9%
   * - interval SRAMs
     - 5
     - 15.451
     - 31.4%
   * - parse-graph SRAM
     - 1
     - 3.091
     - 6.3%
   * - action SRAM
     - 1
     - 3.101
     - 6.3%
   * - clock tree
     - 1,069
     - 4.372
     - 8.9%
   * - register clock gates
     - 53
     - 0.021
     - 0.0%
   * - registers
     - 13,197
     - 7.822
     - 15.9%
   * - other logic
     - 745,058 with fillers and taps
     - 2.635
     - 5.4%

Each SRAM drew 2.96 mW of internal power, which its Liberty view charges at
both edges of its clock pin whether the chip enable is high or not (1.345 pJ
an edge), and 0.129 mW of leakage.

Enabled cycles in the workload
------------------------------

``make sram-activity`` runs the locked testbench's workload
(``+test=workload``) on the RTL in the simulator with a monitor on every
SRAM macro (tb/sram_activity_bind.sv), and counts the ``core_clk`` cycles
after the reset's release with the chip enable high, out of 8,074. That
window holds the table upload, 1,348 packets and the drain. The counts are
the same with release 1.2's and release 1.3's defines.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enabled share
     - 1.2 internal power (mW)
     - Expected saving (mW)
   * - interval SRAMs, each
     - 0.168
     - 2.960
     - 2.464
   * - header buffer 0 and 2
     - 0.176, 0.177
     - 2.964
     - 2.442, 2.440
   * - header buffer 1 and 3
     - 0.341
     - 2.962
     - 1.951, 1.952
   * - action SRAM
     - 0.142
     - 2.961
     - 2.541
   * - parse-graph SRAM
     - 0.350
     - 2.959
     - 1.924
   * - all eleven
     -
     - 32.572
     - 25.572

The shares are well below the plan's estimate (about one half for the
interval and action SRAMs), because the workload's window includes the table
upload and the drain, in which the match SRAMs rest. They agree with the
chip-enable activity that sign-off's own gate-level run of release 1.2 gave.
With the eleven ICGx8DC gates at about 0.09 mW (from the kit's Liberty,
rough), we expected about 23.8 mW for release 1.3. No other measure was
taken: the clock tree (8.9%) and the registers (15.9%) are already behind
the register clock gates where the RTL has enables.

r13-build-a: the first layout
-----------------------------

The flow builds release 1.3 from synthesis to GDS in 89 s. Synthesis gave
52,937 cells, and the floorplan's start utilization was 47.9%. The tree
stage took the gates' clock pins off the tree, and the new root trim found
the tree early::

  tree slow core_clk: 13101 registers, arrival 308.0 to 322.8, mean 313.8 ps
  core_clk: mean 313.8 to 348.6 ps against 345.9, 2 delay buffers at the root

On extracted wires the ECO stage set every SRAM's lead within 37 to 42 ps,
but after the repair the finish stage read one header-buffer SRAM 28.7 ps
ahead at SS and 5.4 ps at FF. In a level with a root target the ECO stage had
taken its list of unchanged cells before the trims, so every branch buffer
that the lead trim moved to another threshold had its nets routed again,
and the new route of that branch undid the trim.

r13-build-b: trims kept
-----------------------

Threshold swaps keep a cell's footprint and wires, so the ECO stage now
counts them as unchanged, and only the root's new buffers go back to the
router. The leads held (36.7 to 41.6 ps at SS), with setup +40.5 ps and hold
+9.2 ps (SS) and +14.1 ps (FF) in the flow's reading.

The whole sign-off run r13-signoff-b (22.8 minutes, without an SRAM
allowance) failed two checks:

- ``electrical``: 45 scan enable pins of the key issue registers
  (``u_rule_select.issue_fields``) at 417 ps of slew at SS, against 320 ps.
  The functional constraints hold ``scan_en`` at 0, so the flow never
  repairs that tree's slews, and the eleven gates' test inputs now load it
  too.
- ``record``: power 23.65 mW against release 1.2's recorded 49.24 mW, and
  the wire length 2% longer. That is the release's purpose.

Every other check passed: setup +43.7 ps, hold +8.2 ps (SS) and +13.2 ps
(FF), mean ``core_clk`` arrival 328.7, 247.4 and 202.2 ps at SS, TT and FF
(release 1.2: 328.5, 247.4, 201.7), IR 1.26% and 1.16%. The SRAMs' own
power in that run set the allowance of the IR run (signoff/willemite_cls.toml).
Sign-off's mutants left one survivor: the SRAM gate's test input stuck at 1,
which the bench cannot see, since the SRAM then only draws more power.

r13-build-c: the scan enable tree
---------------------------------

Release 1.3 repairs the scan enable tree's slews with the enable free before
the tree is held, as the grade does (``repair_scan_enable_slew``). The run
r13-signoff-c (``--only electrical,slack``) then passed ``electrical`` (13 of
13) and ``slack``: setup +33.9 ps, hold +9.9 ps (SS) and +12.7 ps (FF).

The gating assertion (tb/sram_gating_bind.sv) was tried in the sign-off
bench, so that the survivor above would be caught there. Its first version
failed every run in Verilator: the two-state simulator starts each register
and latch at a random value, so the periods before the reset's first release
showed an enable without a clock edge. The assertion now judges only the
periods after that release, and the sign-off runs r13-signoff-d (bench,
gate-level runs, mutants, power, IR) then passed with it. But CI's sign-off
of the bench failed the design check (``bench/inside``: the bench binds into
the SRAM macros and the top), since sign-off's bench may not reach inside the
design. The assertion stays in the own checks ``sram_gating`` and
``sram_gating_final``, which catch a gate held open, and the survivor stays
listed.

r13-signoff-d also gave the power with the allowance in: ``power_mw`` 50.45
mW, the goal ``sram_own_power_mw`` 23.64 mW (at most 40), and IR 2.11% on
VDD and 2.14% on VSS. ``make power-units`` on that run::

  power_units  23.64 mW with the SRAMs at their own power (at most 40), lowest SRAM 3.105 mW in the IR run

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - SRAM leads SS (ps)
     - ``core_clk`` mean SS (ps)
     - Sign-off
   * - r13-build-a
     - +40.5 (flow)
     - +8.6 / +7.8 (flow)
     - 28.7 to 40.9
     - 331.6
     - not run
   * - r13-build-b
     - +43.7
     - +8.2 / +13.2
     - 36.7 to 41.6 (flow)
     - 328.7
     - r13-signoff-b, electrical failed
   * - r13-build-c
     - +33.9
     - +9.9 / +12.7
     - 37.6 to 41.5 (flow)
     - 330.2 (flow)
     - r13-signoff-c, electrical and slack passed
