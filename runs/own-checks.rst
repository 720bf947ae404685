Own sign-off checks on the final layout
=======================================

Sign-off leaves six of the block's targets to the project. Each is measured by
a short script of ours, and ``make own-checks`` runs all of them on the final
DEF, GDS and netlist in build/final/. Every script prints its figure on a last
line that starts with the check's name. It exits 1 on a miss and 2 on an input
that it cannot read, such as a missing file, a truncated netlist or a DEF
statement it does not know. A miss, or a check that did not run, leaves a row
under the check's name in signoff/pending, and the next run of
``make own-checks`` rewrites those rows and keeps every other row.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Measures
     - Limit
   * - ``slvt_share``
     - scripts/slvt_share.py
     - SLVT cells over all standard cells of the final netlist, with taps,
       fillers, decaps and SRAMs left out
     - at most 32%
   * - ``grid_tracks``
     - scripts/grid_tracks.py
     - M6 and M7 tracks of the final DEF whose centre lies under a supply
       strap or within 0.072 um of its edge, over all tracks of the layer
     - at most 25% each
   * - ``outline``
     - scripts/outline.py
     - die ratio with the long edge north, within half a site of 2:1, and the
       synthesized cell and SRAM area over the core (the rows' extent)
     - 2:1, 48% within 1 point
   * - ``upper_metal``
     - scripts/upper_metal.py
     - shapes of any datatype on the GDS numbers of M8, M9, V7 and V8, found
       in the platform's KLayout layer map, through the whole hierarchy
     - none
   * - ``scan_shift``
     - tb/scan_shift_tb.sv
     - 64 random bits shifted through each of the eight chains of the final
       netlist with the kit's cell models, from unknown flops. The edge on
       which scan_out first turns known gives the length, and each bit must
       arrive inverted once per flop
     - lengths of build/place/scan_chains.txt, no wrong bit
   * - ``reset_x``
     - tb/reset_x_tb.sv
     - the seven control outputs at every core_clk falling edge, from the end
       of the first reset through core, AXI4-Lite and joint resets of
       minimum length, with an idle master driving unknown data
     - never unknown
   * - ``reset_x_final``
     - tb/reset_x_tb.sv
     - the same run on the final netlist with the kit's cell models, every
       flop unknown at the start (added in release 2.1)
     - never unknown

The kit has RVT cell models only. The LVT and SLVT models are copies with the
cell names changed, written to build/checks/cells/ when the scan check runs.

Results
-------

The figures come from commit d6c740d, on the final files of the run that
finished at 05:10 (DEF, GDS and netlist in build/final/), the synthesized
netlist of the following run and that run's scan report. Its chain lengths
equal those of the earlier run's place stage.

::

  slvt_share  7.4% of 67967 cells, at most 32%
  grid_tracks  M6 8.3%, M7 23.4% of the tracks, at most 25% each
  outline  die 312.660 x 156.330 um (2.000:1), utilization 47.9%
  upper_metal  no shapes on M8, M9, V7, V8 in willemite_cls (271 cells)
  scan_shift  8 chains, lengths 1870 1871 1871 1870 1871 1871 1871 92, 64 bits each
  reset_x  7 control outputs known in 174 samples through 4 resets

M7 comes close to its limit, at 11.7% for each rail. That matches the 11
tracks that each 0.544 um strap blocks on the 6.016 um pitch.

Bad inputs
----------

``make own-checks-bad`` makes one bad input for each check from the good
one, into build/checks/bad/, and passes only when the check fails there with
the expected figure. Each bad input gave exactly the miss it was made for.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Figure printed
   * - ``slvt_share``
     - every RVT cell renamed to SLVT
     - ``92.1% of 67967 cells, over 32%``
   * - ``grid_tracks``
     - every M7 strap 1 um wider (544 to 1544 database units)
     - ``M7 57.5% of the tracks, over 25%``
   * - ``outline``
     - die height set to the width
     - ``long edge not north, die 312.660 x 312.660 um``
   * - ``upper_metal``
     - a 1 um square on GDS layer 80/0 (M8) in the top cell
     - ``1 shape on M8 in willemite_cls``
   * - ``scan_shift``
     - scan input of the 1000th flop of chain 3 tied high
     - ``1 of 8 chains fail, lengths 1870 1871 1871 871 ...``
   * - ``reset_x``
     - reset of the result FIFO's fill count removed from a copy of
       rtl/cls_result_out.sv
     - ``155 of 174 samples with an unknown control output``
   * - ``reset_x_final``
     - the D input of the result port's valid register set to unknown in a
       copy of the grade's final netlist
     - ``158 of 174 samples with an unknown control output``

A first choice for ``reset_x``, dropping the reset of the write response
valid, was not caught. With ``s_axil_bready`` high the register clears on its
first edge anyway, so the output is never unknown and the design is right.
We took a register that only the reset clears.

Not checked
-----------

The scan shift runs without timing, so it says nothing about hold on the
chains. A netlist written with supply pins would not load, since the kit's
cell models have none. The reset check drives no traffic, so it covers the
reset of an idle block only. The grid check counts every M6 and M7 wire of
the supply nets as a full strap, which is exact for the current grid, where
every such wire crosses the core.
