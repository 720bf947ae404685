Release 1.2
===========

Release 1.2 is commit c98d34e. It replaces release 1.1 of ``willemite_cls``
with a functional ECO of release 1.1's routed layout, which closes
``s_axis_tready`` and ``result_valid`` on the level of ``core_rst_n`` and
takes the ``axil_clk`` lead back under 20 ps, and it rebuilds the derivative
(release 2.0) and its 1.2 GHz grade (release 2.1) unchanged. The release was
built twice from a clean checkout with build/ linked to an empty folder, at
8 threads:

1. Commit ea65ccb: ``make signoff LEVELS=willemite_cls``, which builds the
   level (releases 1.0 and 1.1 rebuilt and checked by checksum, then the ECO
   stage), runs its proofs, own checks, damaged copies and equivalence jobs,
   and then the whole sign-off with ``--record``. SIGNOFF PASS, 29 passed, in
   32 minutes. Commit d1ed28b holds the record rows that it wrote
   (runs/signoff.csv) and release 1.2's final checksums, and the row
   release-1.2-record of the table of runs.
2. Commit c98d34e: ``make signoff SIGNOFF_ARGS=--release``, the same for all
   three levels side by side, and then each level's whole sign-off under the
   release bars, one after the other. Then the views of every level and their
   comparisons. c98d34e differs from d1ed28b in documents and in one change
   to the Makefile: the first release run of d1ed28b stopped in the level's
   preparation, because with the three levels side by side make started the
   scope proof before the final netlist had been copied, and c98d34e runs the
   level's own steps one after the other. The layouts are those of the record
   run, by checksum.

Every level rebuilt its released layouts and found their checksums (the
preparation logs)::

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

Release runs
------------

The last lines of each level's release run in the checkout of c98d34e, with
the lock, frozen and record lines from further up::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 269 s
          note: placement: frozen.except allows 4 changes
          note: clock_tree: frozen.except allows 1 changes
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=53132 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10452
    wire_length_um=7.5998e+05 power_mw=49.242 period_ns=0.909 setup_slack_ns=0.039398 hold_slack_ns=0.012681
    timed_endpoints=58074 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745
    wire_length_um=8.5285e+05 power_mw=53.395 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031
    timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls_d6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 242 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=600.2 synth_cells=58000 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11807
    wire_length_um=8.5323e+05 power_mw=57.505 period_ns=0.833 setup_slack_ns=0.029193 hold_slack_ns=0.011837
    timed_endpoints=65164 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls_d6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff --release: 86 minutes

The record checks compared each run with the committed rows, and nothing
stands in signoff/pending or tb/pending. The tree stayed clean. The frozen
check of ``willemite_cls`` compared its final layout with release 1.1's
final DEF of the same run: ports, pins, pin order, outline, placement and
clock tree unchanged, apart from the five cells that its ``except`` names
(``reset_bypass_0`` to ``reset_bypass_3`` removed, ``axil_clk_delay10459``
resized).

Proofs and own checks of release 1.2
------------------------------------

From the preparation log of ``willemite_cls``::

  scope-equiv  EQUIVALENT (exit 0): 55565 points compared (115 outputs, 52947 register inputs, 2503 SRAM pins), 13250 registers paired by name, core_rst_n=1, 690775 and 690769 fillers and taps dropped
  bad input, exit 2: scope-equiv  NOT-EQUIVALENT (exit 1): the designs differ at g_dimension[3].u_dimension.boundary[0][0]$_SDFFE_PP0P_:data in frame 1; suspect cell _093971_ (NAND2x1_ASAP7_75t_R)
  changes_define netlist changes  15696 added, 15967 removed, 12101 changed; output ports touched: result_valid s_axil_arready s_axil_awready s_axil_bvalid s_axil_rvalid s_axil_wready s_axis_tready
  changes_eco3   netlist changes  6 added, 0 removed, 4 changed; output ports touched: result_valid s_axis_tready
  slvt_share  7.8% of 68608 cells, at most 32%
  grid_tracks  M6 8.6%, M7 22.1% of the tracks, at most 25% each
  outline  die 312.660 x 156.330 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (267 cells)
  floorplan  17 items on the final DEF, 0 failed
  scan_shift  8 chains, lengths 1870 1871 1871 1870 1871 1871 1871 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets
  reset_x_final  7 control outputs known in 174 samples through 4 resets
  reset_window  16 items hold (ps): setup 85.1, removal 13.4, recovery 436.0, lead slow 16.7, lead fast 15.7

and ``make final-equiv`` in two steps, the synthesis with the define against
the RTL, then the final netlist against it register by register::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0, test_mode=0 ...

The damaged copy of the paired job ended ``NOT-EQUIVALENT (exit 1)``. The
define's synthesis gave 12,100 changed cells in the record run and 12,101
here: synthesis runs at 8 threads in both, and only this comparison reads
it.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 (release-1.2)
   * - Setup WNS at SS, sign-off
     - +42.6 ps
     - +39.4 ps
   * - Hold WNS at SS (data and removal) and FF, sign-off
     - +38.5 and +10.4 ps, +13.0 ps
     - +38.1 and +12.7 ps, +13.0 ps
   * - ``core_rst_n`` to ``s_axis_tready`` at SS, flow and sign-off
     - -0.8 ps, +55.5 ps
     - +85.1 ps, above +113.1 ps (the ready register's path is the port's worst)
   * - ``core_rst_n`` to ``result_valid`` at SS, flow and sign-off
     - +50.1 ps, +107.1 ps
     - +136.3 ps, +189.2 ps
   * - ``core_rst_n`` to ``s_axis_tready`` and ``result_valid`` at FF, flow and sign-off
     - +86.4 and +121.4 ps, +138.7 and +174.1 ps
     - +138.9 and +170.2 ps, +191.3 and +222.7 ps
   * - removal, stream and result synchronizers, SS and FF, sign-off
     - +10.4, +17.2 ps; +30.6, +35.9 ps
     - +12.7, +19.6 ps; +31.0, +36.4 ps
   * - recovery, stream and result synchronizers, SS and FF, sign-off
     - +449.6, +447.2 ps; +552.5, +550.2 ps
     - +446.3, +444.0 ps; +551.5, +549.2 ps
   * - ``axil_clk`` lead at SS and FF, flow and sign-off
     - 19.6 and 20.1 ps, 16.6 and 17.6 ps
     - 16.7 and 17.2 ps, 15.7 and 16.7 ps
   * - Mean clock arrival at SS (sign-off), ``core_clk`` and ``axil_clk``
     - 328.5 ps, 308.3 ps
     - 328.5 ps, 311.3 ps
   * - IR drop, VDD and VSS
     - 1.71%, 1.69%
     - 1.71%, 1.69%
   * - Power at TT in the workload
     - 49.24 mW
     - 49.24 mW
   * - Cells synthesized (sign-off), placed
     - 53,126, 68,606
     - 53,132, 68,608
   * - Exceptions, excepted endpoints
     - 4, 0
     - 5, 2

Views
-----

The views of every level were built from the release checkout's layouts
while its sign-off runs went on (``make views views-compare
views-compare-damaged views-damaged``, ``make views views-damaged
LEVEL=willemite_cls_d6`` and ``make views views-compare-grade
views-compare-grade-damaged LEVEL=willemite_cls_d6_1200``, at 4 threads).
Every view check passed (``views 797 ports, 3 corners, pass`` for each level
and for release 1.1's views), each pin table matched its abstract, and the
comparison of release 1.1's views with release 1.2's gave::

  core_clk   SS           329.1       329.2    +0.1  13101
  core_clk   TT           247.2       247.3    +0.1  13101
  core_clk   FF           201.1       201.2    +0.0  13101
  axil_clk   SS           309.5       312.5    +3.0  96
  axil_clk   TT           230.5       232.3    +1.8  96
  axil_clk   FF           184.5       185.5    +1.0  96
  compare  pins equal, obstructions differ on 0 layers, 4746 of 4746 arc figures within their allowance, 18 of 36 from core_rst_n changed, 0 of 6 mean clock arrivals beyond 10 ps, pass

Its damaged copies failed as they must, on the moved pin and on the model
with one setup arc moved::

  fault  pin s_axis_tvalid: input signal M7 (193.728 156.074 193.76 156.33) in release-1.1, input signal M7 (193.792 156.074 193.824 156.33) in release-1.2
  fault  AXI4-Lite AW input setup SS s_axil_awaddr[3]: -18.6 to -6.0 ps (+12.6), allowed +-5.0 on axil_clk

The derivative's damaged views failed as before (five faults, among them
``GDS top cells ['willemite_cls'], not willemite_cls_d6``; release 1.2's
own damaged views gave the same five with the names swapped), and the
grade's comparison with the derivative gave the same figures as in release
2.1::

  compare  pins equal, obstructions differ on 0 layers, 58 of 58 timing figures changed, 6 of 6 mean clock arrivals beyond 10 ps (flagged), pass
  fault  pin core_clk: input signal M5 (196.704 164.174 196.728 164.43) in d6, input signal M5 (196.752 164.174 196.776 164.43) in d6_1200

Not run
-------

CI (``.ci/run`` from a fresh clone with an empty HOME) passed on commit
3862f52, which adds this record to the release, in 745 s; it was not run
from the release checkouts. The DRC
deck ran on a sample of windows, as in every release, and the SRAMs' timing,
power and IR figures rest on their typical views.
