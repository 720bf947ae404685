Release 1.3
===========

Release 1.3 is commit 0919e1c. It replaces release 1.2 of ``willemite_cls``
with a new layout of the RTL in which each SRAM is clocked through a gate of
its own, on release 1.2's outline, pins, pin order and grid, and it rebuilds
the derivative (release 2.0) and its 1.2 GHz grade (release 2.1) unchanged.
The release was built from clean checkouts with build/ linked to an empty
folder, at 8 threads:

1. Commit ae01014: ``make signoff LEVELS=willemite_cls``, which builds
   release 1.3 from synthesis to GDS, rebuilds releases 1.0 to 1.2 and
   checks them by checksum, runs the level's proofs, own checks, damaged
   copies and equivalence job, then the whole sign-off with ``--record``,
   and then the power check on the run's instance list. SIGNOFF PASS, 29
   passed, in 39 minutes. Commit af8f149 holds the record rows that it wrote
   (runs/signoff.csv), release 1.3's final checksums and the row
   release-1.3-record of the table of runs. A first attempt of d15f36b
   stopped in the preparation (release-1.3-record-attempt-1): the chain of
   releases 1.0 to 1.2 took ``PIN_RESET_GATES`` from release 1.3's make,
   placed release 1.0 with the port gates and missed its start checksums.
2. Commit 0919e1c: ``make signoff SIGNOFF_ARGS=--release``, the same for all
   three levels side by side, then each level's whole sign-off under the
   release bars, one after the other. 0919e1c differs from af8f149 in one
   change to the Makefile: the first release run of af8f149 prepared the
   derivative with release 1.3's ``PIN_RESET_GATES`` and missed release
   2.0's checksums (release-1.3-attempt-1), and now each level's make passes
   on only the settings that its own level file exports. A second release
   run of 0919e1c prepared all three levels with every checksum found, and
   then stopped when the disk filled during the first sign-off run
   (release-1.3-attempt-2). Scratch folders were removed, and the run below
   started again from an empty build folder.

Every level rebuilt its released layouts and found their checksums (the
preparation logs)::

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

Release runs
------------

The last lines of each level's release run in the checkout of 0919e1c, with
the lock, frozen and record lines from further up, and the power check that
reads the first run's instance list::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 325 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=52926 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10469
    wire_length_um=7.7179e+05 power_mw=50.45 period_ns=0.909 setup_slack_ns=0.033861 hold_slack_ns=0.009859
    timed_endpoints=58096 exceptions=5 excepted_endpoints=2 sram_own_power_mw=23.64
  SIGNOFF PASS willemite_cls: 30 passed; not applicable: antenna, rebuilt, levels, faults
  power_units  23.64 mW with the SRAMs at their own power (at most 40), lowest SRAM 3.105 mW in the IR run
  bad input, exit 1: power_units  u_walker.u_graph.u_macro 0.609 mW below 3.0 mW in the IR run

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=550.1 synth_cells=58588 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11745
    wire_length_um=8.5285e+05 power_mw=53.395 period_ns=0.909 setup_slack_ns=0.029857 hold_slack_ns=0.01031
    timed_endpoints=65164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS willemite_cls_d6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 412 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_mpps=600.2 synth_cells=58000 die_area_um2=54074 core_area_um2=53543 cell_area_um2=11807
    wire_length_um=8.5323e+05 power_mw=57.505 period_ns=0.833 setup_slack_ns=0.029193 hold_slack_ns=0.011837
    timed_endpoints=65164 exceptions=5 excepted_endpoints=2
  SIGNOFF PASS willemite_cls_d6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff --release: about 112 minutes

The record checks compared each run with the committed rows, and nothing
stands in signoff/pending or tb/pending. The tree stayed clean.

The frozen check of ``willemite_cls`` compared its final layout with release
1.2's final DEF of the same run: ports, pins, pin order and outline
unchanged. Sign-off's mutants caught 29 of 30 and 20 of 20, with one
survivor, an SRAM gate's test input stuck at 1 (the README says why, and
which own check answers it).

Proofs and own checks of release 1.3
------------------------------------

From the preparation log of ``willemite_cls``::

  scope13-rtl12  EQUIVALENT (exit 0): 2777 points compared (115 outputs, 159 register inputs, 2503 SRAM pins of 11 macros), registers free, every input free
  scope13-rtl13  EQUIVALENT (exit 0): 2810 points compared (115 outputs, 192 register inputs, 2503 SRAM pins of 11 macros), registers free, every input free
  scope13  EQUIVALENT (exit 0): 29191 points compared (115 outputs, 26573 register inputs, 2503 SRAM pins of 11 macros, whose clk pins are tied to one free input), 13250 registers paired by name, every input free
  bad input, exit 2: scope13  NOT-EQUIVALENT (exit 1): the designs differ at u_rule_select.u_action_memory.u_macro.we_in in frame 1
  bad input, exit 1: sram_clock_gates  1 of 11 SRAMs miss, u_header_buffer.srams\[0\].u_sram.u_macro clk is driven by sram_clock11028, whose input comes from clkbuf_leaf_1_core_clk Y, not by a clock gate
  bad input, exit 1: sram_clock_gates  1 of 11 SRAMs miss, u_rule_select.u_action_memory.u_macro ENA off the chip enable
  bad input, exit 1: sram_gating  11 macros, 135157 edges checked (36668 with the chip enable high), 10490 misses, first u_rule_select.u_action_memory.u_macro cycle 14 (12.272 ns): clock rose with the chip enable low
  bad input, exit 1: sram_gating_final  11 macros, 135157 edges checked (36668 with the chip enable high), 10490 misses, first u_rule_select.u_action_memory.u_macro ...
  bad input, exit 1: sram_gating_low  BENCH FAIL, test mixed seed 1: 239 packets, 30 results, 6426 cycles, 201 errors
  slvt_share  2.7% of 69480 cells, at most 32%
  grid_tracks  M6 8.0%, M7 22.1% of the tracks, at most 25% each
  outline  die 312.660 x 156.330 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (256 cells)
  floorplan  17 items on the final DEF, 0 failed
  scan_shift  8 chains, lengths 1870 1871 1871 1870 1871 1871 1871 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets
  reset_x_final  7 control outputs known in 174 samples through 4 resets
  reset_window  16 items hold (ps): setup 88.8, removal 10.6, recovery 492.9, lead slow 16.9, lead fast 15.8
  sram_clock_gates  11 SRAMs, each clocked by its own gate on core_clk, enabled by its chip enable and tested from scan_en
  sram_gating  11 macros, 135157 edges checked (36668 with the chip enable high), 0 misses
  sram_gating_final  11 macros, 135157 edges checked (36668 with the chip enable high), 0 misses

``make final-equiv`` proved the final netlist equal to the RTL with the
three defines in one job (``EQUIVALENT (exit 0)``, mode replace, registers
free, ``scan_en`` and ``test_mode`` held at 0). In the release checkout,
``make sram-activity`` gave the same enabled shares as in the layout's run
record and ``sram_activity  expected workload power 23.76 mW, saving
25.57 mW`` against release 1.2's run, and ``make sram-clock-report`` the same
slews, delays and leads as the specification gives.

Release 1.2 against release 1.3
-------------------------------

Sign-off's figures from run release-1.2 (commit c98d34e) and run release-1.3
(this record), the flow's from the last stage's log of the same builds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-1.2)
     - Release 1.3 (release-1.3)
   * - Setup WNS at SS, sign-off
     - +39.4 ps
     - +33.9 ps
   * - Hold WNS at SS (data and removal) and FF, sign-off
     - +38.1 and +12.7 ps, +13.0 ps
     - +41.7 and +9.9 ps, +12.7 ps
   * - Port budgets, sign-off (late reading), worst group
     - +39.4 ps (resets)
     - +33.9 ps (resets)
   * - Port budgets, flow (early reading), worst group and ``s_axis_tready``
     - +32.9 ps (resets), +75.5 ps
     - +29.8 ps (resets), +88.8 ps
   * - Reset window, flow: setup to ``s_axis_tready`` and ``result_valid``
       at SS, removal and recovery at the port synchronizers
     - +85.1 and +136.3 ps, +13.4 ps, +436.0 ps
     - +88.8 and +128.2 ps, +10.6 ps, +492.9 ps
   * - ``axil_clk`` lead at SS and FF, flow and sign-off
     - 16.7 and 17.2 ps, 15.7 and 16.7 ps
     - 16.9 and 15.5 ps, 15.8 and 15.5 ps
   * - Mean clock arrival at SS, TT and FF (sign-off), ``core_clk``
     - 328.5, 247.4, 201.7 ps
     - 327.7, 246.5, 201.4 ps
   * - Mean clock arrival at SS, TT and FF (sign-off), ``axil_clk``
     - 311.3, 231.5, 185.0 ps
     - 312.2, 232.3, 185.9 ps
   * - Slew at the SRAM clock pins, SS and TT (flow)
     - not measured
     - 32.7 to 38.5 ps, 22.0 to 27.5 ps
   * - Cells synthesized (sign-off), placed; SLVT share
     - 53,132, 68,608; 7.8%
     - 52,926, 69,480; 2.7%
   * - Starting utilization; die area
     - 47.9%; 48,878 um2
     - 47.9%; 48,878 um2
   * - Power at TT in the workload, ``power_mw``
     - 49.24 mW
     - 50.45 mW, with the IR allowance of 26.81 mW
   * - Power with each SRAM at its own power (goal at most 40 mW)
     - 49.24 mW
     - 23.64 mW
   * - Power by unit: SRAMs, clock tree and gates, registers, other logic
     - 34.39, 4.39, 7.82, 2.64 mW
     - 8.98, 4.24, 7.82, 2.61 mW
   * - IR drop, VDD and VSS
     - 1.71%, 1.69%
     - 2.11%, 2.14%
   * - Grid share of M6 and M7
     - 8.6%, 22.1%
     - 8.0%, 22.1%
   * - Shapes on M8, M9, V7, V8
     - none
     - none
   * - Scan chains
     - 1,870 or 1,871 and 92
     - 1,870 or 1,871 and 92
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Throughput; walker step and match for n = 0, 1, 3
     - 550.1 Mpps; 15, 20, 29 cycles
     - 550.1 Mpps; 15, 20, 29 cycles
   * - Exceptions, excepted endpoints
     - 5, 2
     - 5, 2

Views
-----

The views of every level were built from the release checkout's layouts
while its sign-off runs went on, at 4 threads. Every view check passed
(``views 797 ports, 3 corners, pass``), doc/pin_table.rst matched release
1.3's abstract unchanged, and the comparison of release 1.2's views with
release 1.3's gave::

  core_clk   SS           329.2       330.2    +1.0  13101
  core_clk   TT           247.3       247.8    +0.5  13101
  core_clk   FF           201.2       201.9    +0.8  13101
  axil_clk   SS           312.5       313.4    +0.8  96
  axil_clk   TT           232.3       232.9    +0.6  96
  axil_clk   FF           185.5       186.1    +0.7  96
  compare  pins equal, obstructions differ on 0 layers, 4791 of 4794 arc figures changed, the most setup s_axil_rready SS by -196.5 ps, 0 of 6 mean clock arrivals beyond 10 ps, pass

Its damaged copies failed as they must, on the moved pin and on one clock's
mean arrival moved beyond 10 ps::

  fault  pin s_axis_tvalid: input signal M7 (193.728 156.074 193.76 156.33) in release-1.2, input signal M7 (193.792 156.074 193.824 156.33) in release-1.3
  fault  axil_clk SS mean arrival 15.8 ps later in release-1.3 than in release-1.2

The derivative's views passed their check and its damaged views failed as
before (five faults, among them ``GDS top cells ['willemite_cls'], not
willemite_cls_d6``), and the grade's comparison with the derivative gave the
same figures as in release 2.1::

  compare  pins equal, obstructions differ on 0 layers, 58 of 58 timing figures changed, 6 of 6 mean clock arrivals beyond 10 ps (flagged), pass
  fault  pin core_clk: input signal M5 (196.704 164.174 196.728 164.43) in d6, input signal M5 (196.752 164.174 196.776 164.43) in d6_1200

Not run
-------

CI (``.ci/run`` from a fresh clone with an empty HOME) passed on d15f36b in 974 s, before the two Makefile fixes, and on 41f811c, which adds this record, in 1198 s, within the 20 minutes that CI aims at with little to spare. It was not run from the release checkouts. The DRC deck ran on a sample of windows, as in every release, and
the SRAMs' timing, power and IR figures rest on their typical views.
