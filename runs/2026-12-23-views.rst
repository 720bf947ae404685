Hand-off views
==============

``make views`` writes the hand-off views of willemite_cls from the finished
layout: the GDS and netlist of ``make final``, the abstract LEF, a Liberty
model and a SPEF for each of SS, TT and FF, the functional constraints with
their reference pins, and the seven-layer technology set-up in views/tech/.
The figures below are those of the release layout, from the
clean-checkout run of release 1.0 (runs/release-1.0.rst). A ``make views`` on
the same layout in the working build gave the same lines.

The view check and the technology LEF check both passed::

  LEF     312.66 x 156.33 um, 797 of 797 signal pins on the north edge (M5, M7), 797 in the ingress order, west to east s_axis_tdata[0] ... scan_out[7]
  LEF     supplies VDD 49 north and 49 south M7 ends, VSS 49 north and 49 south M7 ends, obstructions M1 M2 M3 M4 M5 M6 M7
  SDC     793 ports with min and max budgets, 793 naming their reference pin (2 pins), held scan_en test_mode, sources nothing
  Liberty willemite_cls_SS.lib: 0.63 V 100 C, 797 pins, clocks axil_clk core_clk, 1606 arcs, none on scan_en test_mode
  SPEF    willemite_cls_SS.spef willemite_cls_TT.spef willemite_cls_FF.spef: 72042 nets
  views   797 ports, 3 corners, pass
  techlef  90 of 90 blocks and statements as in the kit, layers LVTN to M7, removed LAYER V7 M8 V8 M9 V9 Pad, VIA VIA9Pad VIA89 VIA78, VIARULE Pad_M9 M9_M8 M8_M7

What each view was checked against
-----------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
   * - abstract LEF
     - the final netlist (same ports and directions), the finished DEF (every
       pin shape where the DEF places it), the north edge, M5 and M7 only, the
       ingress parser's order of the integration notes' *Pins*
       section, supply pins only as M7 strap ends at both the north and the
       south edge, obstructions on exactly M1 to M7
   * - Liberty, one a corner
     - the library name and the kit's voltage and temperature of its corner,
       the netlist's ports, the two clocks, no arcs on the ports that
       functional mode holds (``scan_en``, ``test_mode``), and the layout's
       own timing at that corner (below)
   * - SPEF, one a corner
     - the design name and the same net count in all three, and through the
       layout timing, which reads the corner's SPEF
   * - SDC
     - both budgets on every port but the clocks and the held ports, each
       with ``-reference_pin``, and no ``source`` line and no helper call
   * - technology LEF
     - the kit's LEF, block by block (below)

Models against the layout
-------------------------

Each corner's layout was timed in a session with that corner alone, on the
finished database and the corner's SPEF, from the same constraints as its
model. The figures are those of the model's tables at ideal port slews and
a 4 fF output load. Input setup is counted from each input's own arrival to
the capturing register, clock to output from the launching edge, and the
insertion delay is the latest arrival at a register clock pin. The model's
delay arcs carry no OCV derate while its setup checks carry it, so its
clock-to-output and insertion figures are multiplied by the constraints'
derate (1.05 late, 0.95 early) before the comparison. The check fails on a
difference over 2 ps. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Model
     - Layout
     - Difference
   * - SS
     - input setup (core_rst_n)
     - 510.0
     - 509.9
     - +0.1
   * - SS
     - clock to output (s_axil_rvalid)
     - 670.4
     - 670.0
     - +0.4
   * - SS
     - insertion core_clk, latest / earliest
     - 339.8 / 243.8
     - 339.8 / 243.8
     - 0.0
   * - SS
     - insertion axil_clk, latest / earliest
     - 327.7 / 281.0
     - 327.7 / 281.0
     - 0.0
   * - TT
     - input setup (core_rst_n)
     - 327.2
     - 327.2
     - +0.1
   * - TT
     - clock to output (s_axil_rvalid)
     - 471.0
     - 470.6
     - +0.3
   * - TT
     - insertion core_clk, latest / earliest
     - 255.8 / 184.3
     - 255.8 / 184.3
     - 0.0
   * - TT
     - insertion axil_clk, latest / earliest
     - 244.0 / 209.6
     - 244.0 / 209.6
     - 0.0
   * - FF
     - input setup (core_rst_n)
     - 227.5
     - 227.5
     - 0.0
   * - FF
     - clock to output (s_axis_tready)
     - 374.5
     - 374.1
     - +0.3
   * - FF
     - insertion core_clk, latest / earliest
     - 212.1 / 145.6
     - 212.1 / 145.6
     - 0.0
   * - FF
     - insertion axil_clk, latest / earliest
     - 195.3 / 168.3
     - 195.3 / 168.3
     - 0.0

The only differences come from reading the output tables between their
load points (0.16 and 5.76 fF).

Seven-layer technology set-up
-----------------------------

Synthesis, every layout stage, the GDS merge and sign-off read the generated
LEF, and synthesis and the layout stages read the RC table of M1 to M7. Both
are copied to views/tech/, with a short list of where they come from.
Extraction uses the kit's rcx_patterns.rules and the GDS merge the kit's
KLayout layer map, both for all nine layers, so they are named there and not
copied. ``make check-techlef`` compares the generated LEF with the kit's,
block by block: every kept block must be identical, and every missing one
must be a layer that the kit lists above M7, or a via or via rule that names
one. It needs no layout, so CI can run it.

Damaged inputs
--------------

``make views-damaged`` swaps the pins ``s_axis_tlast`` and ``s_axis_tvalid``
in a copy of the abstract, and passes only if the view check fails on the
pin order::

  fault   2 LEF pins not where the DEF places them, such as ['s_axis_tvalid', 's_axis_tlast']
  fault   LEF pin order: 2 places differ from the ingress parser's order, first at place 576: s_axis_tvalid where s_axis_tlast belongs
  views   797 ports, 3 corners, 2 faults

``make bad-techlef`` changes the M7 pitch in one copy of the generated LEF
and puts the kit's M8 back after M7 in another. The check failed on both::

  m7_pitch: techlef  fault: LAYER M7 differs from the kit's, line 4 of the block: PITCH 0.065 ;
  m8_kept: techlef  fault: LAYER M8 names a removed layer and is still there

Not checked
-----------

The GDS and the netlist are copied as ``make final`` wrote them and are not
checked here, since sign-off checks those of build/final. The models were
compared with the layout in the same timer that wrote them, and no other
timer read them. Hold checks, combinational arcs (such as the reset into
``s_axis_tready``) and the early clock-to-output arcs were not compared.
The models were not read into a chip-level session, and the SPEF files were
not compared with another extraction. The supply check takes the strap ends
as they are and does not check their width or pitch.
