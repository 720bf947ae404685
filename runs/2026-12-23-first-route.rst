First route of willemite_cls
============================

The block (DIMENSIONS = 5, eleven SRAMs) was taken from synthesis to GDS on
the RTL of commit d6c740d, with the flow of the clock tree, routing, ECO and
finish stages in the work tree. Synthesis of that RTL gives 53,137 cells, the
eleven SRAMs included. The rerun at commit 5220ba5 in the record *First
synthesis and the choice of DIMENSIONS*, with the same synthesis inputs, gave
the same count, and sign-off counts this netlist as 53,126 standard cells
(signoff-1). Later commits changed only CI, tools and the shift constraints,
which the flow does not read, and the commit column of runs/runs.csv gives the
head of each run. Each run is ``make final`` on 8 threads, and the stages
restart from the one whose inputs changed. A whole run from synthesis takes about three minutes, of which
the KLayout merge is one. Timing repair in the tree stage (20 to 70 s) and
detailed routing (8 to 11 s) are the longest steps. Figures are SS unless
marked, in ps, and each row of runs/runs.csv names the run that made it.

Run 1: the flow as handed over
------------------------------

The filler step had stopped with ``DPL-0050 No fillers found for SLVTN``. The
filler placer matches the implant of the cells beside each gap, so
flow/config.tcl now names the two fillers of each threshold exactly. With that,
run 1 reached the GDS with 0 router violations and no overflow, and missed
setup on one path after extraction::

  s_axis_tready (output)    722.52  741.59  -19.06 (VIOLATED)
  Startpoint: core_rst_n (input port clocked by axil_clk)

This is the reset assertion that gates the stream ready port. It starts 200 ps
after an axil_clk edge and must reach the pin 450 ps before the next core_clk
edge, with 47 ps of uncertainty between the clocks, which leaves about 212 ps.
The path takes 178 ps (clear to QN of the synchronizer flop alone 69 ps), and
the rest goes to the clock trees: the launch reference is late-derated on
axil_clk and the capture reference early-derated on core_clk, which costs
about 35 ps at 340 ps of insertion, and axil_clk ended 4 ps after core_clk.
The SRAM of g_dimension[4], alone at the east end of the south band, was only
4 ps ahead of the registers, because no tree net within 40 um of it was early
enough.

Causes and fixes
----------------

* The three port synchronizers (u_stream_port_reset, u_result_port_reset and
  u_axil_port_core_reset) are moved under their ready pins after global
  placement, with the gates between them and the pins. The core and AXI4-Lite
  ones move, and u_axil_reset goes along with the AXI4-Lite readies as well.
* The axil_clk delay chain stops 10 ps ahead of core_clk at the tree stage.
  The wires then move axil_clk about 10 ps later, so the new ECO stage
  (flow/eco.tcl, ``make eco``) trims the chain on extracted wires by turning
  LVT delay buffers into SLVT ones, which keeps footprint and wires, until
  axil_clk leads by 16 ps at SS and no more than 18 at FF.
* The ECO stage then repairs setup and hold on extracted wires, and routes
  the changed nets again after an incremental global route.
* An SRAM with no early enough tree net in reach searches twice and four times
  as far.
* Sign-off asked for a buffer at each switching port (59 ports had none), so
  placement runs ``buffer_ports``. Setup repair also padded hold on the reset
  nets and put a 36 ps hold buffer in the assertion path, so the nets from
  the reset ports to the synchronizers' clear pins are held from every repair
  (flow/resets.tcl). At sign-off removal still keeps 30 ps at SS and 45 ps at
  FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 1 setup WNS
     - Run 1 hold (SS / FF)
     - Run 8 setup WNS
     - Run 8 hold (SS / FF)
   * - placement, ideal clocks
     - +17.0
     -
     - +0.9
     -
   * - clock tree, repaired
     - -35.6
     - 14.5 / 8.1
     - -40.3
     - 13.6 / 8.1
   * - global route, repaired
     - -29.8
     - 29.4 / 9.1
     - -31.8
     - 17.3 / 8.7
   * - detailed route, extracted
     -
     -
     - -36.4
     - 11.5 / 3.9
   * - ECO, extracted
     -
     -
     - -14.1
     - 27.6 / 13.2
   * - finish, extracted
     - -19.1
     - 17.7 / 3.4
     - -14.1
     - 27.6 / 13.2

In run 8 the registers' mean clock arrival is 320.3 ps at SS and 191.8 at FF,
with axil_clk 18.1 and 10.3 ps ahead. The SRAM clocks lead the registers by
28 to 77 ps at SS (nine of the eleven 37 to 59) and by 14 to 38 at FF. Global
routing ends without overflow, with 88 gcell edges over the adjusted capacity
but with free tracks, most of them in the middle band under the header pairs
and in the bottom row under the south SRAMs. The router reports 0 violations
after routing and after the ECO. Cell area is 10,523 um2 at the ECO and the
three repair stages add about 9,000 hold buffers, most of them on scan paths.

Sign-off (slack, electrical, clocks, placement, macros, grid, routing)
----------------------------------------------------------------------

On run 5, which had neither port buffers nor the held reset nets, sign-off
passed setup with 22.7 ps (the flow read 3.0), and failed two items::

  fail port_buffers: 59 ports meet logic with no buffer or pad between
  fail removal/shift/SS: -0.064002 ns, core_rst_n to u_stream_port_reset.stage2_n$_DFF_PN0_/RESETN

The removal miss came from the shift constraints, whose resets then had a
minimum input delay of 0. Commit e259578 gave them the 100 ps floor of
functional operation. On run 8 every slack item passes, and one electrical
item fails::

  fail port_buffers: 6 ports meet logic with no buffer or pad between: s_axil_wdata[10], ...

Setup repair in placement had removed those input buffers again, so the ECO
stage buffers every input port that meets logic directly (7 ports in run 9)
before it routes. On run 9 slack and electrical pass, with the same figures as
run 8::

  PASS  electrical   13 of 13 items passed, 463 s
  PASS  slack        48 of 48 items passed, 464 s
  figures: period_ns=0.909 setup_slack_ns=0.008292 hold_slack_ns=0.012715

The worst setup path at sign-off runs from result_ready to
u_result_out.result_data[60] (8.3 ps at SS), and s_axis_tready passes,
although the flow reads -14.1 ps there. Sign-off reads about 20 ps more on the
reset assertion paths, probably because it times one corner a session, while
the flow picks the reference pins of the port budgets over both corners at
once. Placement, grid and routing pass on run 9 as well, and macros and clocks
passed on run 8 (the clocks check alone takes 18 minutes).

Open items
----------

* The flow and sign-off disagree by about 20 ps on the reset assertion paths.
  The flow still reports them as failing, and detailed routing starts anyway
  because they are under the limit of failing ends.
* axil_clk leads core_clk by 18 ps at SS, close to the 20 ps match. That lead
  is what closes s_axis_tready. A shorter clock tree would cost the assertion
  paths less derate.
* The SRAM clock leads spread by 49 ps at SS. The one at 77 ps costs its read
  path setup, and the one at 28 ps costs its inputs hold buffers.
* The drc, lvs, antenna, power and ir checks of sign-off were not run.
