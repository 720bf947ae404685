Release 1.4
===========

Release 1.4 is commit 949810a. It signs off the power and static IR drop of
all three levels at line rate, over a window of the workload run, and changes
no layout: ``willemite_cls`` keeps release 1.3's layout, the derivative
release 2.0's and the grade release 2.1's, each rebuilt and checked by
checksum. The release was built from clean checkouts with build/ linked to an
empty folder, at 8 threads:

1. Commit e3fab48: ``make signoff``, which prepares all three levels side by
   side (layouts to GDS, the checksums of releases 1.0 to 1.3, 2.0 and 2.1,
   proofs, own checks, damaged copies, equivalence jobs, and for
   ``willemite_cls`` release 1.2's power and IR in the window through
   ``make power-release12``), then runs each level's whole sign-off with
   ``--record``, one after the other, and the checks that read each run.
   SIGNOFF PASS on each level (29, 28 and 29 passed) in 125 minutes. Commit
   949810a holds the record rows that it wrote (runs/signoff.csv): only
   ``power_mw`` and ``sram_own_power_mw`` changed, and every other figure
   repeated. After the derivative's SIGNOFF PASS its power-by-unit check read
   release 1.3's sign-off run, since the run folder it read was named after
   the design and not the level, so its damaged copy failed for the wrong
   reason and ``make`` stopped with an error. 3a8173d fixes the folder; the
   fix was copied into the checkout before the grade's checks ran, and the
   derivative's checks were run again on its sign-off run
   (release-1.4-record in the table of runs).
2. Commit 949810a: ``make signoff SIGNOFF_ARGS=--release``, the same under
   the release bars. SIGNOFF PASS on each level (30, 29 and 30
   passed), nothing pending, in 111 minutes.

Every level rebuilt its released layouts and found their checksums (the
preparation logs of both runs)::

  build/r13/final/willemite_cls.def: OK     (release 1.3, 296188fe...)
  build/r13/final/willemite_cls.v: OK
  build/finish/willemite_cls.def: OK        (release 1.0)
  build/finish/willemite_cls.v: OK
  build/eco2/willemite_cls.def: OK          (release 1.1)
  build/eco2/willemite_cls.v: OK
  build/final/willemite_cls.def: OK         (release 1.2, e8789f88...)
  build/final/willemite_cls.v: OK
  build/d6/final/willemite_cls.def: OK      (release 2.0)
  build/d6/final/willemite_cls.v: OK
  build/d6_1200/final/willemite_cls.def: OK (release 2.1)
  build/d6_1200/final/willemite_cls.v: OK

Record run
----------

The power, IR and goal lines and the verdicts of the record run of e3fab48::

  PASS  power        4 of 4 items passed, 850 s
  PASS  ir           2 of 2 items passed, 1380 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=52926 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10469
    wire_length_um=7.7179e+05 power_mw=59.107 period_ns=0.909 setup_slack_ns=0.033861 hold_slack_ns=0.009859
    timed_endpoints=58096 exceptions=5 excepted_endpoints=2 sram_own_power_mw=43.967
  SIGNOFF PASS willemite_cls: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  power_units  43.97 mW with the SRAMs at their own power (at most 45.08), lowest SRAM 3.102 mW in the IR run

  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745
    wire_length_um=8.5285e+05 power_mw=61.19 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031
    timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls_d6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  figures: bench_mpps=600.2 synth_cells=58000 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11807
    wire_length_um=8.5323e+05 power_mw=65.92 period_ns=0.833 setup_slack_ns=0.029193 hold_slack_ns=0.011837
    timed_endpoints=65164 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls_d6_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  power_units  65.92 mW with the SRAMs at their own power (no goal), lowest SRAM 3.369 mW in the IR run

In the preparation, release 1.2 in the window read 55.659 mW again, and the
goal check printed ``release 1.2 in the window: 55.659 mW, 81% is 45.08 mW,
goal 45.08 mW``.

Release runs
------------

The lock, frozen, power, IR, goal and record lines and the verdicts of each
level's release run in the checkout of 949810a, with the checks that read
each run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 355 s
  PASS  power        4 of 4 items passed, 789 s
  PASS  ir           2 of 2 items passed, 1083 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=52926 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10469
    wire_length_um=7.7179e+05 power_mw=59.107 period_ns=0.909 setup_slack_ns=0.033861 hold_slack_ns=0.009859
    timed_endpoints=58096 exceptions=5 excepted_endpoints=2 sram_own_power_mw=43.967
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults
  power_units  43.97 mW with the SRAMs at their own power (at most 45.08), lowest SRAM 3.102 mW in the IR run
  bad input, exit 1: power_units  u_walker.u_graph.u_macro 0.604 mW below 3.0 mW in the IR run

  PASS  lock         3 of 3 items passed, 0 s
  PASS  power        4 of 4 items passed, 750 s
  PASS  ir           2 of 2 items passed, 928 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745
    wire_length_um=8.5285e+05 power_mw=61.19 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031
    timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls_d6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  power_units  61.19 mW with the SRAMs at their own power (no goal), lowest SRAM 3.098 mW in the IR run
  bad input, exit 1: power_units  u_walker.u_graph.u_macro 0.605 mW below 3.0 mW in the IR run

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 276 s
  PASS  power        4 of 4 items passed, 750 s
  PASS  ir           2 of 2 items passed, 944 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=600.2 synth_cells=58000 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11807
    wire_length_um=8.5323e+05 power_mw=65.92 period_ns=0.833 setup_slack_ns=0.029193 hold_slack_ns=0.011837
    timed_endpoints=65164 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls_d6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  power_units  65.92 mW with the SRAMs at their own power (no goal), lowest SRAM 3.369 mW in the IR run
  bad input, exit 1: power_units  u_walker.u_graph.u_macro 0.880 mW below 3.0 mW in the IR run

The preparation of ``willemite_cls`` ran release 1.2 in the window again
(``release 1.2 in the window: 55.659 mW, 81% is 45.08 mW, goal 45.08 mW``),
and every level's power window check and its damaged copy passed. The drop
maps that each run drew are equal to the committed ones.

Whole run against line rate
---------------------------

Sign-off's figures at TT on the whole workload run (the release runs of
releases 1.3, 2.0 and 2.1) and in the power window (release-1.4-record). Power
without the allowance is each SRAM at its own Liberty power, and the IR run
adds release 1.3's allowance:

.. list-table::
   :header-rows: 1

   * - Level
     - Power, whole run
     - Power, window
     - IR run, window
     - Drop VDD / VSS, whole run
     - Drop VDD / VSS, window
   * - ``willemite_cls``
     - 23.64 mW
     - 43.97 mW
     - 59.11 mW
     - 2.11% / 2.14%
     - 2.49% / 2.49%
   * - release 1.2 (goal reference)
     - 49.24 mW
     - 55.66 mW
     - 55.66 mW
     - 1.71% / 1.69%
     - 1.86% / 1.83%
   * - ``willemite_cls_d6``
     - 53.39 mW
     - 61.19 mW
     - 61.19 mW
     - 1.86% / 1.81%
     - 2.16% / 2.04%
   * - ``willemite_cls_d6_1200``
     - 57.51 mW
     - 65.92 mW
     - 65.92 mW
     - 1.82% / 1.85%
     - 2.02% / 2.05%

Release 1.3's power goal reads 43.97 mW against 45.08 mW (81% of release
1.2's 55.659 mW in the window), and 23.64 mW against 40 mW on the whole run
(release 1.3's own target, which the release runs of 1.3 judged). The drop
maps of that run are doc/ir/*.png, and the cause of release 1.3's rise over
release 1.2 is in runs/2026-12-25-line-rate-power.rst.

CI
--

``.ci/run`` ran from a fresh clone of 949810a with an empty HOME, side by side
with the release run's preparation. Every step passed up to the derivative's
(ci-bench 252 s, ci-power-window 6 s, place 24 s, place-equiv 15 s, ci-early
203 s, check 32 s, ci-damaged 39 s, ci-sram-clocks 4 s, ci-release12 183 s),
and ci-derivative passed after 12 minutes of waiting for the release run's
sign-off command. ci-grade then timed out at 30 minutes while waiting for it,
so the run failed there. Once the release run had ended, ci-derivative passed
in 166 s and ci-grade in 162 s in the same clone. The steps sum to 1,088 s,
against 1,198 s on 41f811c, because the floorplan check's damaged copies and
its two stages now run side by side. A whole CI run on a quiet machine was not
repeated.
