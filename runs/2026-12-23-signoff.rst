First whole sign-off run
========================

We ran ``signoff run signoff/willemite_cls.toml --record`` on commit 43f664a,
on the layout of run 9 of the first route (build/final, DIMENSIONS 5). It took
22 minutes and ended::

  SIGNOFF FAIL willemite_cls (not signed off): 25 passed; failed: mutants, structure, ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup, hold, recovery and removal passed in both modes at SS, TT and FF
(``slack 48 of 48``), as did clocks, electrical, sdc, constrained, exceptions,
gate simulation, equivalence, the RTL comparison, crossings, coverage, the
grid, routing, DRC and LVS::

  figures: bench_mpps=550.1 synth_cells=53126 die_area_um2=48878 core_area_um2=48373
  cell_area_um2=10524 power_mw=82.05 setup_slack_ns=0.008292 hold_slack_ns=0.012715

Failures and what followed
--------------------------

**structure.** The final netlist has two constant outputs and four unread
inputs::

  fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
  fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]

Both follow from the interface description: the slave answers only OKAY and
SLVERR, and the byte-address bits are ignored. They are now listed under
``[[allow]]`` with that reason, and ``--only structure`` passed (7 of 7) on
the same layout with the configuration of commit 2321b6b.

**ir.** The drop was over the limit on both rails, worst at the parse-graph
SRAM in the middle band::

  fail drop/VDD: 2.8086 % (at most 2.5), 19.7 mV at u_walker.u_graph.u_macro (92.04, 72.588)
  fail drop/VSS: 3.3369 % (at most 2.5), 23.4 mV at u_walker.u_graph.u_macro (92.04, 72.204)

The configuration had ``power.macro_mw`` at 3 mW per SRAM, which adds to the
SRAM's own power, and the run's power/instances.tsv showed that each SRAM's
Liberty power in the workload is already 3.089 to 3.101 mW (macro power
67.4 mW of 82.0). The plan's rule adds the difference up to 3 mW, which is
nothing here, so the key was dropped (sign-off takes only a power above zero).
``--only power,ir --record`` with the configuration of commit fb6c9f0 then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 43f664a, 3 mW added
     - rerun, nothing added
   * - power_mw
     - 82.05
     - 49.05
   * - drop on VDD
     - 2.81%
     - 1.53%
   * - drop on VSS
     - 3.34%
     - 1.86%

The VSS drop stays above the VDD one by about a fifth. We did not find its
cause; the M7 straps of the two rails have the same width and pitch.

**mutants.** 23 of the 30 drawn mutants were caught, against 26, and the
control mutants passed. The survivors sit in table writes that the bench never
read back or never wrote with partial strobes (boundary strobes, a boundary
address bit, boundary and staging data bits, a class-table bit), in staging
shared across dimensions, in one bit of the header-buffer window, and in the
second stage of the core reset synchronizer. They stand in signoff/pending
until the bench catches them.

Not run or not judged
---------------------

Antenna is not applicable on ASAP7. No ``[[fault]]`` or ``[[rebuilt]]`` view is
listed. The DRC deck ran on 103 of the die's 512 windows, and 204,214 markers
of 14 rules that stock blocks also break were not judged. Power and IR rest on
the SRAMs' typical Liberty only, so sign-off marks both as estimates.

Second whole run
----------------

With the structure allowances, the SRAM power correction and the bench's
fields and readback runs in place, ``signoff run signoff/willemite_cls.toml
--record`` on commit 60513ca, on the same layout, took 21 minutes and ended::

  PASS  slack        48 of 48 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: bench_mpps=550.1 synth_cells=53126 die_area_um2=48878 core_area_um2=48373
  cell_area_um2=10524 wire_length_um=7.6388e+05 power_mw=49.05 period_ns=0.909
  setup_slack_ns=0.008292 hold_slack_ns=0.012715 timed_endpoints=58074 exceptions=4
  SIGNOFF PASS willemite_cls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` on that layout then printed::

  slvt_share  4.6% of 70230 cells, at most 32%
  grid_tracks  M6 8.3%, M7 23.4% of the tracks, at most 25% each
  outline  die 312.660 x 156.330 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (264 cells)
  scan_shift  8 chains, lengths 1870 1871 1871 1870 1871 1871 1871 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets
