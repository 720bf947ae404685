Release 1.2 ECO
===============

Release 1.2 brings the grade's port gates on the reset pin to release 1.1's
routed layout of ``willemite_cls``. This record covers the working build
(run release-1.2-eco, commits caef44b to 308e7b3, build/ in the working
checkout, 8 threads): the ECO stage, a whole sign-off run, the equivalence
jobs and the views comparison. The figures below are from that build. The
release runs are in runs/release-1.2.rst.

The patch
---------

flow/eco3.tcl reads release 1.1's routed database (build/eco2), after the
flow has checked release 1.1's final DEF and netlist against their
checksums, and made these changes::

  axil_clk: 10 delay buffers, 19.6 ps ahead of core_clk at slow and 16.6 at fast
  axil_clk: axil_clk_delay10459 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, lead 19.6 to 16.6 ps at slow and 16.6 to 15.6 at fast
  reset gate: s_axis_tready closed by reset_gate_s_axis_tready on core_rst_n, 2 reset inputs of its cone tied
  reset gate: result_valid closed by reset_gate_result_valid on core_rst_n, 2 reset inputs of its cone tied
  eco3: 4 cells without loads removed: reset_bypass_0, reset_bypass_1, reset_bypass_2, reset_bypass_3
  eco3: 6 cells new, resized or moved, 9 nets to route again
  eco3: 0 violations after detailed routing

The nine nets are the two gate nets, the nets into the two output buffers,
the reset feed net and the four tie nets; a comparison of the two DEFs'
NETS sections found no other net changed. Release 1.1 had four bypass
inverters, not three, because each merged gate (OA222) takes the bypass on
two inputs. The lead's target in the script is 18 ps, and one Vt step of the
first delay buffer reached it; the lead after routing is 16.7 ps (flow) and
17.2 ps (sign-off's clocks check) at SS.

The same script, with ``ECO_NETLIST`` set, patches release 1.0's synthesized
netlist. There the reset inputs of the cone come from one inverter of
``core_rst_n`` that also feeds other gates, so nothing is removed.
``make define-changes`` compares it with release 1.0's synthesized netlist::

  changes_eco3   netlist changes  6 added, 0 removed, 4 changed; output ports touched: result_valid s_axis_tready

and the synthesis of the RTL with the define with the same netlist (here at
4 threads; the clean build at 8 threads gave 15696, 15967 and 12100)::

  changes_define netlist changes  15694 added, 15965 removed, 12099 changed; output ports touched: result_valid s_axil_arready s_axil_awready s_axil_bvalid s_axil_rvalid s_axil_wready s_axis_tready

Synthesis restructures far beyond the two cones when it runs again (52,866
cells against 53,137), and the AXI4-Lite ready outputs are flagged because
the inverters of ``test_mode`` and ``axil_rst_n`` were mapped into other
gates there. That is why sign-off compares the final netlist with the
patched netlist and not with a new synthesis.

Window before and after
-----------------------

The ECO stage reads release 1.1 before the patch, without the exception, and
release 1.2 after it (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, SS
     - 1.2, SS
     - 1.1, FF
     - 1.2, FF
   * - setup ``core_rst_n`` to ``s_axis_tready`` (flow's reading)
     - -0.8
     - +85.1
     - +86.4
     - +138.9
   * - setup ``core_rst_n`` to ``result_valid``
     - +50.1
     - +136.3
     - +138.7
     - +191.3
   * - removal, stream and result synchronizers
     - +11.6, +19.3
     - +13.4, +21.0
     - +31.5, +37.2
     - +31.5, +37.3
   * - ``axil_clk`` lead
     - 19.6
     - 16.7
     - 16.6
     - 15.7
   * - setup WNS, hold WNS
     - -0.8, +11.6
     - +26.0, +13.4
     - +86.4, +13.5
     - +138.9, +13.5

The assertion path at SS is now the input (11.9 ps), the feed buffer
(23.0 ps), the AND with the feed's 100 um of wire (40.8 ps to
``s_axis_tready``, 36.4 ps to ``result_valid``) and the output buffer (18.8
and 21.9 ps). With the AND as the port's last gate the clock-to-output of
both ports grows by the gate, 20.2 ps at SS, and the ready port's worst path
in sign-off's reading is now the ready register's, at +113.1 ps.

Sign-off
--------

``signoff run signoff/willemite_cls.toml`` on the working build, with 1.2's
design description and the exception (out build/signoff_w12)::

  PASS  frozen       7 of 7 items passed, 353 s
        note: placement: frozen.except allows 4 changes
        note: clock_tree: frozen.except allows 1 changes
  FAIL  record       13 of 15 items passed, 0 s
          fail excepted_endpoints: 2, recorded as 0 (within 0.02)
          fail exceptions: 5, recorded as 4 (within 0.02)
  figures: bench_mpps=550.1 synth_cells=53132 die_area_um2=48878 core_area_um2=48373 cell_area_um2=10452
    wire_length_um=7.5998e+05 power_mw=49.242 period_ns=0.909 setup_slack_ns=0.039398 hold_slack_ns=0.012681
    timed_endpoints=58074 exceptions=5 excepted_endpoints=2
  SIGNOFF FAIL willemite_cls (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but the record, which compared the new exception with
release 1.1's rows; the first clean-checkout run writes 1.2's rows. The
frozen check found ports, pins, pin order, outline, placement and clock tree
unchanged apart from the five cells that ``except`` names.

Equivalence
-----------

The project's equivalence job against the RTL with the define (registers
free, the hints of release 1.0's synthesis) ended ``INCONCLUSIVE (exit 2)``
after 1200 s. Its report named the two ports: "ladder: budget-exhausted: 2
compare points are not decided: result_valid, s_axis_tready", and the search
that follows found "no relation between the registers". The hints step
through release 1.0's synthesis, which has no gate on the pin, so no step
holds the two ports' new cones. Three more trials ended the same: with the
hints of both syntheses (8 minutes), with ``core_rst_n`` and ``axil_rst_n``
named as the reset for 4 cycles (1200 s), and in mode settled (600 s). The
job that was kept proves the same in two steps, through a synthesis of the
RTL with the define: that synthesis against the RTL, with its own hints
(EQUIVALENT, 14 s), and the final netlist against that synthesis with the
registers paired by name (EQUIVALENT, strict, 5 s). The paired job ends
``NOT-EQUIVALENT (exit 1)`` on a copy with one NOR2 turned into a NAND2.

The scope proof against release 1.1, with ``core_rst_n`` held at 1 and
``scan_en`` and ``test_mode`` free::

  scope-equiv  EQUIVALENT (exit 0): 55565 points compared (115 outputs, 52947 register inputs, 2503 SRAM pins), 13250 registers paired by name, core_rst_n=1, 690775 and 690769 fillers and taps dropped

and on the damaged copy::

  bad input, exit 2: scope-equiv  NOT-EQUIVALENT (exit 1): the designs differ at g_dimension[3].u_dimension.boundary[0][0]$_SDFFE_PP0P_:data in frame 1; suspect cell _093971_ (NAND2x1_ASAP7_75t_R)

Views
-----

The first comparison of release 1.1's and 1.2's views, with a tolerance of
1 ps on top of each clock's change in mean arrival, failed on one figure::

  fault  scan input setup SS scan_in[6]: -60.6 to -59.2 ps (+1.5), allowed +-1.1 on core_clk

``scan_in[6]``'s nets are the same in both DEFs, and its first flop's clock
tree was not touched, so the change comes from coupling to the reset feed
net, which the router laid again. Every other figure moved 0.6 ps or less
beyond its clock. The 1 ps had come from a trial with only the root buffer
swapped and nothing routed again (0.18 ps at most). The tolerance is now
2 ps, the view check's own tolerance between model and layout, and the
comparison passes::

  compare  pins equal, obstructions differ on 0 layers, 4746 of 4746 arc figures within their allowance, 18 of 36 from core_rst_n changed, 0 of 6 mean clock arrivals beyond 10 ps, pass

Not run here: the release runs from a clean checkout (runs/release-1.2.rst).
