RTL freeze
==========

The RTL is frozen at commit db916c2, the last commit that touched rtl/. From
here on an RTL change needs a reason from a report, a review or a failing test,
and is named in a run record.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``DIMENSIONS``
     - 5 (eleven SRAMs)
   * - Die
     - 312.66 x 156.33 um, 48,878 um2
   * - Core
     - 311.58 x 155.25 um, 48,373 um2
   * - Cells, synthesized
     - 53,126 standard cells and 11 SRAMs
   * - Cell and SRAM area at the outline
     - 8,133.6 and 15,058.3 um2
   * - Starting utilization
     - 47.9%

The outline figures come from the placement check of the whole sign-off run on
commit 43f664a (signoff-1) and from ``make own-checks`` on that layout. The
cell count is that run's count of the synthesized netlist, which leaves the
SRAMs out, and the whole runs signoff-2 and signoff-4 give the same. Synthesis
itself reports 53,137 cells for this netlist, the SRAMs included, as in the
rerun at commit 5220ba5 in the record *First synthesis and the choice of
DIMENSIONS*. The areas are those that the floorplan stage summed from the
masters' LEF sizes on this netlist, before scan flops and taps were added, and
the outline was derived from them. The outline joins the specification's
limits at this point; the locked limits file is kept outside the project, so
the figures stand here and in the README until it holds them.

What the reports called for
---------------------------

The last RTL changes came from the first placed and synthesized timing:

- The AXI4-Lite ready outputs were launched from the core reset synchronizer on
  ``core_clk`` into their 800 ps output budget, which left 62 ps, and missed by
  266 ps after synthesis and 118 ps after placement. They now take the core
  reset through a synchronizer of their own on ``axil_clk``.
- The reset assertion paths to ``s_axis_tready`` and ``result_valid`` went
  through the synchronizer that resets the whole core, and missed by 74 and
  39 ps at placement. Each port now has a synchronizer of its own under its
  pin.

After these, the whole sign-off run on commit 43f664a passed every check of the
design, bench, gate simulation, coverage, equivalence, crossings and timing
groups. Coverage reached the 90% bar on lines and branches in that run, and CI
runs the bench with coverage from this commit on.

Open at the freeze
------------------

- Mutants: 23 of 30 drawn mutants caught, against 26. The survivors need better
  tests, not RTL changes.
- The static IR drop, which the first run measured with 3 mW added on top of
  each SRAM's own power; see the README for the rerun.

Both were closed after the freeze without an RTL change: the fields and
readback runs catch 29 of 30 mutants, and the IR drop passes once the SRAMs
count at their own Liberty power. The whole sign-off run on commit 60513ca
gave SIGNOFF PASS.
