First synthesis and the choice of DIMENSIONS
============================================

The number of key dimensions is set once from the first synthesis of the full
RTL: of the accepted values 4 to 7, we take the one whose synthesized netlist
comes nearest 50,000 cells. Scan flops and clock gates are counted as the
netlist has them (plain flops and the instantiated ICG cells), and the SRAM
macros count as cells too.

The run synthesized DIMENSIONS 5, 6 and 7 one after the other, 8 threads each,
from the working tree of the first full RTL (before its first commit, ad8d49d to d68a48f) with ``make synth-sizes``. Each run took under ten seconds.

.. list-table::
   :header-rows: 1

   * - DIMENSIONS
     - Cells
     - Registers
     - Cell area (um2)
     - SRAMs
     - SLVT cells
   * - 5
     - 52,420
     - 13,300
     - 22,395
     - 11
     - 417 (0.8%)
   * - 6
     - 59,361
     - 14,933
     - 24,921
     - 12
     - 368 (0.6%)
   * - 7
     - 66,435
     - 16,825
     - 27,520
     - 13
     - 585 (0.9%)

Each dimension adds about 7,000 cells, well above the 4,500 that the plan
assumed, so 5 is the nearest (2,420 over 50,000, against 9,361 for 6). Since
the count rises with every dimension, 4 would come out near 45,400 and was not
run. DIMENSIONS is therefore 5, with eleven SRAMs.

The estimate of the layout met core_clk at 5 and missed it by 4 ps at 6 and by
49 ps at 7. At every value axil_clk was missed by about 420 ps on one group of
paths, from the core reset synchronizer to the AXI4-Lite ready outputs::

  Endpoint s_axil_wready, slack -297.6799
  Startpoint u_core_reset.stage2_n$_DFF_PN0_/CLK, rising edge of core_clk

The synchronizer's output rises on a core_clk edge, and the ready outputs must
be valid 800 ps before the next axil_clk edge, which leaves 62 ps when that
core_clk edge falls between two axil_clk edges. Gating the ready outputs with a
copy of the core reset synchronized on axil_clk removes the path and keeps the
assertion immediate. That adds two flops and does not move the choice.

Rerun at the current RTL
------------------------

The RTL moved after that run (the port-gate synchronizers and the axil_clk
copy of the core reset), so we synthesized again at commit 5220ba5 with
``make synth-sizes SIZES="4 5 6 7"``, 4 included this time:

.. list-table::
   :header-rows: 1

   * - DIMENSIONS
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT cells
   * - 4
     - 42,082
     - 11,298
     - 19,872
     - 418 (1.0%)
   * - 5
     - 53,137
     - 13,197
     - 22,822
     - 850 (1.6%)
   * - 6
     - 58,600
     - 14,837
     - 25,226
     - 1,707 (2.9%)
   * - 7
     - 66,444
     - 16,736
     - 28,025
     - 15,180 (22.9%)

Five stays the nearest (3,137 over 50,000, against 7,918 under for 4 and 8,600
over for 6), so the choice stands.

The RTL of commit 5220ba5 is the frozen RTL of commit db916c2, and its netlist
at five is the one that was laid out and signed off. Synthesis counts the
eleven SRAMs among its 53,137 cells. Sign-off leaves them out and reports the
same netlist as 53,126 cells, in the whole runs signoff-1 (commit 43f664a),
signoff-2 and signoff-4 (commit 7a473a6). The cell areas in both tables also
count the SRAMs, at their Liberty area (14,689 um2 at five), which is 370 um2
below their LEF area. The floorplan sums the LEF sizes instead and took the
outline from 8,133.6 um2 of cells and 15,058.3 um2 of SRAMs.
