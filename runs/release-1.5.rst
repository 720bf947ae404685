Release 1.5
===========

Release 1.5 is commit de9086e. It replaces release 1.3's layout of
``willemite_cls`` by a metal-only ECO of it that lays release 1.2's paired M6
ties, routes again the nets in their way with the other clock wiring held,
and trims the ``core_clk`` mean arrival back in place
(runs/2026-12-25-release-1.5-eco.rst). The six-dimension levels keep the
layouts of releases 2.0 and 2.1. The release was built from clean checkouts
with build/ linked to an empty folder, at 8 threads:

1. Commit 5460bb8: ``make signoff LEVELS=willemite_cls``, which rebuilds
   releases 1.0 to 1.3 and checks their checksums, makes the ECO on the
   checked copy of release 1.3, prepares the level (proofs, own checks,
   damaged copies, equivalence jobs, release 1.2's power in the window) and
   runs its whole sign-off with ``--record``. SIGNOFF PASS (29 passed) in 70
   minutes. Commit de9086e holds the record rows that it wrote
   (runs/signoff.csv) and release 1.5's final checksums, which equal those of
   the working build (run r15-eco). The six-dimension levels' rows were not
   written again; their layouts and figures are release 1.4's.
2. Commit de9086e: ``make signoff SIGNOFF_ARGS=--release`` on all three
   levels under the release bars. SIGNOFF PASS on each level (30, 29 and 30
   passed), nothing pending, in 116 minutes.

Every level rebuilt its released layouts and found their checksums (the
preparation logs of the release run)::

  build/finish/willemite_cls.def: OK        (release 1.0)
  build/finish/willemite_cls.v: OK
  build/eco2/willemite_cls.def: OK          (release 1.1)
  build/eco2/willemite_cls.v: OK
  build/final/willemite_cls.def: OK         (release 1.2)
  build/final/willemite_cls.v: OK
  build/r13/final/willemite_cls.def: OK     (release 1.3)
  build/r13/final/willemite_cls.v: OK
  build/r15/final/willemite_cls.def: OK     (release 1.5, 5952870c...)
  build/r15/final/willemite_cls.v: OK
  build/d6/final/willemite_cls.def: OK      (release 2.0)
  build/d6/final/willemite_cls.v: OK
  build/d6_1200/final/willemite_cls.def: OK (release 2.1)
  build/d6_1200/final/willemite_cls.v: OK

Record run
----------

The frozen, IR, goal and record lines and the verdict of the record run of
5460bb8::

  PASS  frozen       9 of 9 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD  1.976 % (at most 2.5), 13.8 mV at load_slew8857 (103.005, 85.05)
          drop/VSS  2.059 % (at most 2.5), 14.4 mV at sram_clock11028 (81.27, 84.24)
  PASS  goals        5 of 5 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS willemite_cls: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  power_units  44.01 mW with the SRAMs at their own power (at most 45.08), lowest SRAM 3.102 mW in the IR run

Only setup and hold slack, ``power_mw``, ``sram_own_power_mw`` and the wire
length changed in the record rows (``hold_slack_ns`` 0.009859 to 0.005885,
``setup_slack_ns`` 0.033861 to 0.023361, ``power_mw`` 59.107 to 59.154,
``sram_own_power_mw`` 43.967 to 44.014, ``wire_length_um`` 771790 to
764029). The drop maps that it drew equal the committed ones.

Release run
-----------

The verdicts and the lines that release 1.5 changed, from the release run
of de9086e::

  PASS  lock         3 of 3 items passed
  PASS  frozen       9 of 9 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       16 of 16 items passed
  figures: bench_mpps=550.1 synth_cells=52926 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10469
    wire_length_um=7.6403e+05 power_mw=59.154 period_ns=0.909 setup_slack_ns=0.023361 hold_slack_ns=0.005885
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults
  power_units  44.01 mW with the SRAMs at their own power (at most 45.08), lowest SRAM 3.102 mW in the IR run
  SIGNOFF PASS willemite_cls_d6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  power_units  61.19 mW with the SRAMs at their own power (no goal), lowest SRAM 3.098 mW in the IR run
  SIGNOFF PASS willemite_cls_d6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  power_units  65.92 mW with the SRAMs at their own power (no goal), lowest SRAM 3.369 mW in the IR run

Every figure repeated the record run's and, for the six-dimension levels,
release 1.4's. The drop maps that the run drew equal the committed ones, and
the tree stayed clean.

Views
-----

In the release checkout, after ``willemite_cls``'s sign-off and beside the
derivative's, ``make views-compare`` and ``make views-compare-first`` made
the hand-off views of releases 1.5, 1.3 and 1.0 and compared them::

  views   797 ports, 3 corners, pass
  compare  pins equal, obstructions differ on 0 layers, 4690 of 4794 arc figures changed, the most setup scan_in[6] SS by +25.2 ps, 0 of 6 mean clock arrivals beyond 10 ps, pass
  compare  pins equal, obstructions differ on 0 layers, 4792 of 4794 arc figures changed, the most setup s_axil_rready SS by -198.4 ps, 0 of 6 mean clock arrivals beyond 10 ps, pass

Both reports equal the working build's line for line (run r15-eco). The
damaged copies of the comparisons ran in the working build only.

CI
--

``.ci/run`` from a fresh clone of 93d14d8 with an empty HOME, on a quiet
machine after the release run, passed every step in 982 s (16 minutes): the
bench 178 s, placement 22 s and its equivalence 11 s, the early sign-off
129 s, release 1.2's placement 148 s, the derivative 208 s and the grade
226 s. Its placement of ``willemite_cls`` is the level's own new layout with
the paired ties, from release 1.3's synthesis.
