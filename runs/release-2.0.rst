Release 2.0
===========

Release 2.0 is commit 5ab8cc3. It adds the six-dimension derivative
``willemite_cls_d6`` beside release 1.1's level ``willemite_cls``, which it
rebuilds unchanged. The release was built twice from a clean checkout with
build/ linked to an empty folder, at 8 threads:

1. Commit 5dd565e: ``make signoff``, which builds both levels to GDS, runs the
   project's own checks, the damaged copies of the floorplan check and the
   equivalence job, and the whole sign-off run of each level with
   ``--record``. Both gave SIGNOFF PASS (29 and 28 passed), and commit 5ab8cc3
   holds the record rows that they wrote (runs/signoff.csv; the rows of
   ``willemite_cls`` came out unchanged) with the rows of the table of runs
   (release-2.0-record). It took 84 minutes.
2. Commit 5ab8cc3: ``make signoff SIGNOFF_ARGS=--release``, the same builds
   and checks with the whole sign-off run of each level under the release
   bars, which compare its figures with the committed record and allow
   nothing open. Then ``make views views-start views-compare`` for release
   1.1's level and ``make views views-damaged LEVEL=willemite_cls_d6``.

Release 1.1's level rebuilt release 1.0's layout, found its checksums, and
gave release 1.1's final DEF and netlist (``make final-checksums``)::

  build/finish/willemite_cls.def: OK
  build/finish/willemite_cls.v: OK
  build/final/willemite_cls.def: OK
  build/final/willemite_cls.v: OK

The derivative's final DEF is the same file in both builds and in the working
build of run d6-signoff-1 (sha256 00ad87f0...).

Release runs
------------

The last lines of each level's release run in the checkout of 5ab8cc3, with
the lock check's line and, for release 1.1, the frozen check's line from
further up::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 350 s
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
  make signoff --release exit 0 after 5357 s

The record checks compared each run with the rows that the first build
wrote, and nothing stands in signoff/pending or tb/pending. The tree stayed
clean. The views followed in 4 minutes: ``views 797 ports, 3 corners, pass``
for both levels, the comparison of release 1.1 with release 1.0 (``pins
equal, obstructions differ on 0 layers``), both pin tables against their
abstracts, and ``views-damaged`` on the derivative with its five faults,
among them ``GDS top cells ['willemite_cls'], not willemite_cls_d6``.

The two levels
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willemite_cls`` (release 1.1's layout)
     - ``willemite_cls_d6``
   * - Setup WNS, SS and FF
     - +42.6 ps, +121.4 ps
     - +29.9 ps, +120.2 ps
   * - Hold WNS, SS (data and removal) and FF
     - +38.5 ps and +10.4 ps, +13.0 ps
     - +33.9 ps and +10.3 ps, +11.9 ps
   * - IR drop, VDD and VSS
     - 1.71%, 1.69%
     - 1.86%, 1.81%
   * - Power, TT, workload
     - 49.24 mW
     - 53.39 mW
   * - Cells, synthesized and placed
     - 53,126, 68,606
     - 58,588, 78,274
   * - SLVT share, M6 and M7 track shares
     - 7.8%, 8.6%, 22.1%
     - 3.9%, 8.7%, 21.8%
   * - Die
     - 312.66 x 156.33 um, 48,878 um²
     - 328.86 x 164.43 um, 54,074 um²

The reset window
----------------

Release 2.0's plan holds one window at SS and FF: setup of ``core_rst_n`` to
``s_axis_tready`` and ``result_valid`` with the output budget counted from the
early (flow) and the late (sign-off) clock arrival at its reference pin,
removal and recovery at both port synchronizers, and the ``axil_clk`` lead of
at most 20 ps. The flow's figures are from the last stage's log of the
release build (eco2 for release 1.1, finish for the derivative), sign-off's
from the release runs' timing reports. All in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willemite_cls``, SS
     - ``willemite_cls``, FF
     - ``willemite_cls_d6``, SS
     - ``willemite_cls_d6``, FF
   * - to ``s_axis_tready``, flow and sign-off
     - -0.8, +55.5
     - +86.4, +121.4
     - +0.8, +53.7
     - +89.1, +120.2
   * - to ``result_valid``, flow and sign-off
     - +50.1, +107.1
     - +138.7, +174.1
     - +33.9, +87.1
     - +132.0, +163.0
   * - removal, stream and result synchronizers, sign-off
     - +10.4, +17.2
     - +30.6, +35.9
     - +28.7, +30.4
     - +42.0, +43.8
   * - recovery, stream and result synchronizers, sign-off
     - +449.6, +447.2
     - +552.5, +550.2
     - +570.2, +577.3
     - +615.9, +617.9
   * - ``axil_clk`` lead, flow and sign-off
     - 19.6, 20.1
     - 16.6, 17.6
     - 16.9, 15.7
     - 11.6, 11.0

Release 1.1's layout misses the window twice, as its release listed: the
flow's reading of ``s_axis_tready`` by 0.8 ps and the lead at SS by 0.1 ps.
It is released as it is, so that chip integration keeps release 1.1 unchanged.
The derivative holds every figure, the flow's reading of ``s_axis_tready``
with 0.8 ps. Its own check ``reset_window`` passed in both builds::

  reset_window  14 items hold (ps): setup 0.8, removal 28.2, recovery 568.6, lead slow 16.9, lead fast 11.6

Own checks
----------

``make signoff`` ran the project's own checks on both layouts before the
sign-off command, in both builds, and the damaged copies of the floorplan
check failed each on its item. The derivative's lines::

  slvt_share  3.9% of 78274 cells, at most 32%
  grid_tracks  M6 8.7%, M7 21.8% of the tracks, at most 25% each
  outline  die 328.860 x 164.430 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (254 cells)
  floorplan  17 items on the final DEF, 0 failed
  scan_shift  8 chains, lengths 2105 2105 2105 2105 2105 2105 2105 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets
  orientation: FAIL sram_orientation       g_dimension\[0\].u_dimension.u_interval_memory.u_macro is R180
  south_pin: FAIL pins                   scan_out[0] on M7 off the north edge
  rail: FAIL supplies               361 of 1692318 supply pins off their rails, first FILLER_180_5031/VDD
  strap: FAIL grid_balance           1 differences, first: strap M5 core: VDD 77, VSS 76
  chain: FAIL scan_chains            chain 7 forks or breaks after 83 flops; 9 scan flops in no chain

Release 1.1's own checks gave the lines of its release (runs/release-1.1.rst),
with 17 items in the floorplan check, which now counts the SRAMs. ``make
final-equiv`` proved each final netlist equal to the RTL (``EQUIVALENT (exit
0)``, registers free).

What was not run or rests on estimates
--------------------------------------

The SRAMs have typical-only views, so their timing carries a 10% derate and
the power and IR figures are estimates. The DRC deck ran on 103 of 512 windows
(release 1.1) and 113 of 561 (derivative). The kit has no LVS deck, so LVS
traced metal to the cells' pins without devices. The rtl check left 110 and
116 compare points to random cycles, which the project's equivalence job
proves only at the SRAM pins and outputs. No chip-level session has read
the views of either level.
