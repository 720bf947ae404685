Release 1.1
===========

Release 1.1 of willemite_cls is commit 7e53bd8, an ECO of release 1.0
(commit 8a1b68d) that keeps its ports, pin shapes, pin order, outline and
logic. The ECO record (*The ECO of release 1.1*) gives what it changes and
why. The release was built twice from a clean checkout with build/ linked to
an empty folder, at 8 threads:

1. Commit e5dd618: ``make signoff``, which writes the sign-off record. It gave
   SIGNOFF PASS (29 passed), and commit 7e53bd8 holds that record in
   runs/signoff.csv with its row in the table of runs (release-1.1-record).
2. Commit 7e53bd8: ``make signoff`` again, ``make views views-start
   views-compare`` and ``signoff run signoff/willemite_cls.toml --release``.
   This release run compared its figures with the committed record.

Both builds rebuilt release 1.0's layout and found its checksums, so the
start of the frozen comparison is release 1.0 itself::

  START_DEF_SHA256     aa84126c8d1b955b484a042f89671993867ab3a73c3a66fc3ba342d89a9dc3a5  build/finish/willemite_cls.def: OK
  START_NETLIST_SHA256 0f5a18c470cf96523b243aed88780d7ea623b50e560f142e31c5eab161d638ee  build/finish/willemite_cls.v: OK

The final DEF of both builds and of the working build is the same file
(sha256 ac1b90d3...).

Release run
-----------

The last lines of ``signoff run signoff/willemite_cls.toml --release`` in the
checkout of 7e53bd8, with the frozen check's line from further up::

  PASS  frozen       5 of 5 items passed, 326 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=53126 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10451
    wire_length_um=7.5997e+05 power_mw=49.242 period_ns=0.909 setup_slack_ns=0.042551 hold_slack_ns=0.010397
    timed_endpoints=58074 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run with the figures that the first build
wrote, and nothing stands in signoff/pending. ``make signoff`` in the same
checkout ended with ``SIGNOFF PASS willemite_cls: 29 passed`` and the same
figures. The whole sequence took 62 minutes on 8 threads.

Frozen check
------------

Against release 1.0's final DEF, with ports, pins, pin order, outline and
logic kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, moved
     - 0, 0, 0
   * - Cells resized
     - 4 (the reset bypass inverters, INVx3 SLVT to INVx1 RVT)
   * - Nets rerouted
     - 3,325
   * - Ports, pins, pin order, outline, logic
     - 0 changes each

The scan chains keep release 1.0's order and lengths (1870, 1871, 1871, 1870,
1871, 1871, 1871 and 92 flops), which the floorplan check on the final DEF
and the scan-shift simulation of the final netlist both read.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (8a1b68d)
     - 1.1 (7e53bd8)
   * - Setup WNS, SS
     - +38.1 ps
     - +42.6 ps
   * - Setup WNS, FF
     - +111.4 ps
     - +121.4 ps
   * - Hold WNS, SS, data and removal
     - +38.9 ps, +15.9 ps
     - +38.5 ps, +10.4 ps (removal at ``u_stream_port_reset``)
   * - Hold WNS, FF
     - +13.2 ps
     - +13.0 ps
   * - Worst port, sign-off's reading (late arrival)
     - +48.2 ps (``s_axis_tready``)
     - +55.5 ps (``s_axis_tready``)
   * - Worst port, the flow's reading (early arrival)
     - -8.5 ps (``s_axis_tready``)
     - -0.8 ps (``s_axis_tready``)
   * - IR drop VDD, worst point
     - 2.07%, parse-graph SRAM (92.3, 72.6)
     - 1.71%, parse-graph SRAM (92.3, 72.6)
   * - IR drop VSS, worst point
     - 2.20%, ``clkbuf_3_0_0_core_clk`` (80.9, 59.4)
     - 1.69%, parse-graph SRAM (92.3, 72.2)
   * - M6 and M7 track shares
     - 8.0%, 22.1%
     - 8.6%, 22.1%
   * - SLVT share
     - 7.8% of 68,606 cells
     - 7.8% of 68,606 cells
   * - Cells, synthesized and placed
     - 53,126, 68,606
     - 53,126, 68,606
   * - Power, TT, workload
     - 49.22 mW
     - 49.24 mW
   * - ``axil_clk`` lead at SS
     - 18.3 ps
     - 20.1 ps

Sign-off's hold figure is the worse of hold and removal, 15.9 ps at SS in
release 1.0 and 10.4 ps in 1.1, both the removal check of the ready port's
synchronizer, whose clear the feed buffer reaches sooner now.

Own checks
----------

``make signoff`` ran the project's own checks on the released layout before
the sign-off command, in both builds::

  slvt_share  7.8% of 68606 cells, at most 32%
  grid_tracks  M6 8.6%, M7 22.1% of the tracks, at most 25% each
  outline  die 312.660 x 156.330 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (266 cells)
  floorplan  16 items on the final DEF, 0 failed
  scan_shift  8 chains, lengths 1870 1871 1871 1870 1871 1871 1871 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets

Then ``bad-floorplan`` made five damaged copies of the final DEF, and the
floorplan check failed each on its item::

  orientation: FAIL sram_orientation       g_dimension\[0\].u_dimension.u_interval_memory.u_macro is R180
  south_pin: FAIL pins                   scan_out[0] on M7 off the north edge
  rail: FAIL supplies               526 of 1518764 supply pins off their rails, first FILLER_180_4063/VDD
  strap: FAIL grid_balance           1 differences, first: strap M5 core: VDD 74, VSS 73
  chain: FAIL scan_chains            chain 7 forks or breaks after 48 flops; 44 scan flops in no chain

``make final-equiv`` proved the final netlist equal to the RTL (``EQUIVALENT
(exit 0)``, registers free, 107 outputs and 2,503 SRAM input pins). ``make
views views-start views-compare`` passed: the view check on both releases'
views, the pin table against the abstract, and the comparison (pins equal,
obstructions equal, 57 of 58 timing figures changed). ``make signoff`` in the
second build wrote the same record again and left the tree clean. It took
38 minutes, and the views 1.3 minutes more.

What was not run or rests on estimates
--------------------------------------

The SRAMs have typical-only views, so their timing carries a 10% derate and
the power and IR figures are estimates. The DRC deck ran on 103 of the die's
512 windows. The kit has no LVS deck, so LVS traced metal to the cells' pins
without devices. The rtl check left 110 compare points to random cycles, and
the project's equivalence job proves them only at the SRAM pins and outputs
(the ECO record, *Equivalence*). No chip-level session has read the views.
``s_axis_tready`` misses the flow's early reading by 0.8 ps and ``axil_clk``
leads by 0.1 ps more than the plan's 20 ps, both listed in the README.
