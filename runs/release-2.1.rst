Release 2.1
===========

Release 2.1 is commit d212032. It adds the derivative's 1.2 GHz grade
``willemite_cls_d6_1200`` beside release 1.1's level ``willemite_cls`` and the
derivative ``willemite_cls_d6``, which it rebuilds unchanged. The release was
built twice from a clean checkout with build/ linked to an empty folder, at
8 threads:

1. Commit 6156473: ``make signoff``, which prepares the three levels side by
   side (layout to GDS, checksums, the project's own checks, the damaged
   copies of the floorplan check and the equivalence job) and then runs the
   whole sign-off of each level with ``--record``, one after the other. All
   three gave SIGNOFF PASS (29, 28 and 29 passed), and commit d212032 holds
   the record rows that they wrote (runs/signoff.csv; the rows of the two
   released levels came out unchanged) with the rows of the table of runs
   (release-2.1-record). It took 85 minutes. Commit d212032 differs from
   6156473 only in tools/README.rst and in those rows.
2. Commit d212032: ``make signoff SIGNOFF_ARGS=--release``, the same builds
   and checks with the whole sign-off run of each level under the release
   bars, which compare its figures with the committed record and allow
   nothing open. Then the views of every level and their comparisons.

Release 1.1's level rebuilt release 1.0's layout, found its checksums, and
gave release 1.1's final DEF and netlist, and the derivative gave release
2.0's (``make final-checksums`` in each level's preparation log)::

  build/finish/willemite_cls.def: OK
  build/finish/willemite_cls.v: OK
  build/final/willemite_cls.def: OK
  build/final/willemite_cls.v: OK
  build/d6/final/willemite_cls.def: OK
  build/d6/final/willemite_cls.v: OK

The grade's final DEF is the same file in both builds and in the working
build (sha256 1d23f102...).

Release runs
------------

The last lines of each level's release run in the checkout of d212032, with
the lock check's line and the frozen checks' lines from further up::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 229 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=53126 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10451
    wire_length_um=7.5997e+05 power_mw=49.242 period_ns=0.909 setup_slack_ns=0.042551 hold_slack_ns=0.010397
    timed_endpoints=58074 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745
    wire_length_um=8.5285e+05 power_mw=53.395 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031
    timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls_d6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 330 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=600.2 synth_cells=58000 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11807
    wire_length_um=8.5323e+05 power_mw=57.505 period_ns=0.833 setup_slack_ns=0.029193 hold_slack_ns=0.011837
    timed_endpoints=65164 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls_d6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff --release: 84 minutes

The record checks compared each run with the committed rows, and nothing
stands in signoff/pending or tb/pending. The tree stayed clean. The grade's
frozen check compared it with the derivative's final DEF of the same run: 0
changes to ports, pins, pin order and outline.

The three levels
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willemite_cls``
     - ``willemite_cls_d6``
     - ``willemite_cls_d6_1200``
   * - Clock period
     - 0.909 ns
     - 0.909 ns
     - 0.833 ns
   * - Setup WNS, SS and FF
     - +42.6 ps, +121.4 ps
     - +29.9 ps, +120.2 ps
     - +29.2 ps, +110.0 ps
   * - Hold WNS, SS (data and removal) and FF
     - +38.5 ps and +10.4 ps, +13.0 ps
     - +33.9 ps and +10.3 ps, +11.9 ps
     - +36.2 ps and +19.5 ps, +11.8 ps
   * - Mean clock arrival at SS (sign-off), ``core_clk`` and ``axil_clk``
     - 328.5 ps, 308.3 ps
     - 269.8 ps, 254.0 ps
     - 291.9 ps, 276.5 ps
   * - IR drop, VDD and VSS
     - 1.71%, 1.69%
     - 1.86%, 1.81%
     - 1.82%, 1.85%
   * - Power at TT in the workload
     - 49.24 mW
     - 53.39 mW
     - 57.51 mW
   * - Cells synthesized, placed
     - 53,126, 68,606
     - 58,588, 78,274
     - 58,000, 78,997
   * - Bench
     - 550.1 Mpps
     - 550.1 Mpps
     - 600.2 Mpps
   * - Exceptions, excepted endpoints
     - 4, 0
     - 4, 0
     - 5, 2

The grade's fifth exception is the setup exception of its pin reset gates,
which covers the two gated ports. Its reset window (own check
``reset_window``)::

  reset_window  16 items hold (ps): setup 36.6, removal 19.5, recovery 383.0, lead slow 15.8, lead fast 11.3

Views
-----

The views of every level were built from the release checkout's layouts
while its sign-off runs went on (``make views views-start views-compare``,
``make views views-damaged LEVEL=willemite_cls_d6`` and ``make views
views-compare-grade views-compare-grade-damaged
LEVEL=willemite_cls_d6_1200``). Every view check passed (``views 797 ports,
3 corners, pass`` for each level), each pin table matched its abstract, the
damaged derivative views failed as before (five faults, among them ``GDS top
cells ['willemite_cls'], not willemite_cls_d6``), and the comparisons gave::

  compare  pins equal, obstructions differ on 0 layers, 57 of 58 timing figures changed, pass
  core_clk   SS        273.3    292.8   +19.4  14741, beyond 10 ps
  core_clk   TT        202.5    218.1   +15.5  14741, beyond 10 ps
  core_clk   FF        162.9    176.1   +13.2  14741, beyond 10 ps
  axil_clk   SS        256.5    277.0   +20.5  96, beyond 10 ps
  axil_clk   TT        190.0    205.6   +15.6  96, beyond 10 ps
  axil_clk   FF        151.4    164.8   +13.5  96, beyond 10 ps
  compare  pins equal, obstructions differ on 0 layers, 58 of 58 timing figures changed, 6 of 6 mean clock arrivals beyond 10 ps (flagged), pass
  fault  pin core_clk: input signal M5 (196.704 164.174 196.728 164.43) in d6, input signal M5 (196.752 164.174 196.776 164.43) in d6_1200

The first line is release 1.1 against release 1.0, the next seven the grade
against the derivative, and the last the grade's damaged abstract (core_clk
moved one M5 track), on which the comparison fails as it must. The grade's
arrivals are outside the 10 ps of the plan; the integration notes give the
difference and its reason.

The own check ``reset_x_final`` (the four-state reset run on the final
netlist) was added after the release commit and ran on the same layouts in
the working tree: ``7 control outputs known in 174 samples through 4
resets`` on all three levels.

Not run
-------

CI was not run from these checkouts; it runs on landing. The DRC deck ran on
a sample of windows, as in every release, and the SRAMs' timing, power and IR
figures rest on their typical views.
