Release 1.0
===========

Release 1.0 of willemite_cls is commit 8a1b68d. It was built from a clean
checkout of that commit, with build/ linked to an empty folder, in this order:
``make signoff`` (synthesis to GDS, the project's own checks and the whole
sign-off run with ``--record``), ``make check`` (the floorplan and scan
check), ``make views`` and ``signoff run signoff/willemite_cls.toml --release``.
The release run cannot write the record, so it compared its figures with the
record that the earlier clean-checkout run of d61f1ed wrote and commit 8a1b68d
holds; ``make signoff`` in this checkout wrote the same figures again and left
the tree clean.

The layout is the one that the closure record describes (frozen outline,
balanced grid, reset feed buffer). Its final DEF is identical to that of the
working build and of the clean-checkout run of d61f1ed.

Release run
-----------

The last lines of ``signoff run signoff/willemite_cls.toml --release``::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=53126 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10452
    wire_length_um=7.5809e+05 power_mw=49.223 period_ns=0.909 setup_slack_ns=0.038108 hold_slack_ns=0.013168
    timed_endpoints=58074 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` in the same checkout ended with ``SIGNOFF PASS willemite_cls:
28 passed`` and the same figures (the record check is not applicable in a run
that writes the figures). The whole sequence took 48 minutes on 8 threads.
Nothing stands in signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 7a473a6 (signoff-4)
     - 8a1b68d (release-1.0)
   * - Setup WNS, SS
     - +5.0 ps
     - +38.1 ps
   * - Hold WNS, SS and FF
     - +43.2 ps, +12.7 ps
     - +38.9 ps, +13.2 ps
   * - Output budgets, worst, sign-off's reading
     - +47.4 ps
     - +48.2 ps (``s_axis_tready``)
   * - Output budgets, worst, the flow's reading
     - -9.2 ps
     - -8.5 ps (``s_axis_tready``)
   * - Static IR drop VDD / VSS
     - 1.53% / 1.86%
     - 2.07% / 2.20%
   * - Power, TT, workload run
     - 49.06 mW
     - 49.22 mW
   * - M6 and M7 track shares
     - 8.3%, 23.4%
     - 8.0%, 22.1%
   * - SLVT share
     - 4.6% of 70,457 cells
     - 7.8% of 68,606 cells
   * - Cells, synthesized
     - 53,126
     - 53,126
   * - Cell area (sign-off)
     - 10,542 um²
     - 10,452 um²
   * - Die
     - 312.66 x 156.33 um, 48,878 um²
     - 312.66 x 156.33 um, 48,878 um²
   * - Bench throughput
     - 550.1 Mpps
     - 550.1 Mpps
   * - Coverage, lines and branches
     - above 90%
     - 100%, 99.6%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Own checks and views
--------------------

``make own-checks`` passed all six: outline 2.000:1 at 47.9%, SLVT 7.8%, M6
8.0% and M7 22.1% of the tracks, no shapes on M8, M9, V7 or V8 in the GDS,
64 bits through each of the eight scan chains (1,870 to 1,871 flops on
``core_clk``, 92 on ``axil_clk``), and no unknown control output after reset.
``make check`` passed every floorplan and scan item, ``grid_balance``
included. ``make views`` passed; its summary and the model-against-layout
table are in the views record.

What was not run, or rests on estimates
---------------------------------------

- The SRAMs have a typical Liberty view only: their timing carries a 10%
  derate, and their power, the block's power and the IR drop are estimates.
- The DRC deck ran on 103 of the die's 512 windows, and the kit has no LVS
  deck, so LVS traced metal and vias to the cells' pins.
- Shift-mode timing is in sign-off but not in the views, and no capture-mode
  constraint set exists.
- ``s_axis_tready`` misses its output budget by 8.5 ps when the budget counts
  from the early clock arrival at its reference pin (closure record).
- VSS drops 0.13 points more than VDD because of the phase of the M6 ties,
  which a later trial confirmed (closure record). The release keeps the
  half-pitch phase.
