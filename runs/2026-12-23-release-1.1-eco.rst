The ECO of release 1.1
======================

Release 1.1 is one ECO stage (flow/eco2.tcl) on the finished layout of
release 1.0. The stages of release 1.0 rebuild that layout unchanged, and
``make start`` compares its DEF and netlist with the checksums of release
1.0's clean build before the ECO reads the database::

  build/finish/willemite_cls.def: OK
  build/finish/willemite_cls.v: OK

With one digit of the DEF's checksum changed on the command line, the same
target stops (``build/finish/willemite_cls.def: FAILED``, exit 2). The figures
below come from the ECO stage's log and the whole sign-off run of commit
e5dd618 from a clean checkout (run release-1.1-record in the table of runs),
except where a trial is named.

What the ECO does
-----------------

It removes the fillers, moves the M6 ties, repairs with frozen logic, routes
the changed nets again and fills. From its log::

  eco2: 15 tie pairs (release 1.0: 14 per rail), pitch 10.880 um, first VDD tie at 1.744 um, VSS 0.576 um north of it
  eco2: VDD 15 M6 ties, 123 vias on each
  eco2: VSS 15 M6 ties, 123 vias on each
  eco2: 2241 signal nets on M6 in the way of the new ties
  eco2: 4 cells new, resized or moved, 5 nets to route again
  eco2: 0 violations after detailed routing

The repair found one setup miss, ``s_axis_tready`` in the flow's reading, and
sized four cells beside it (the section below), and it found no hold miss.
Hold repair runs with ``-hold_missed_only``, because without it the repair
padded 291 endpoints that already met the margin with 150 buffers, which the
ECO does not need. The 2,241 nets in the way of the new ties lost their wires
before the incremental global route, and the detailed router took them up
again from their old guides, from 3,082 violations after its first pass to none.

Paired M6 ties
--------------

The closure record showed that VSS dropped more than VDD in release 1.0
because of the ties' half-pitch phase, and left open why both drops rose
when the grid was balanced (VDD 1.53% to 2.07%, VSS 1.86% to 2.20%). The
via count is ties times M7 straps, so the question was whether the tie count
or the M7 pitch sets the rise. IR trials settled it. Each rebuilt only the
VDD and VSS wiring of release 1.0's finished database with the grid stage's
commands and ran ``signoff run --only ir`` on the DEF. The router's wires
were ignored, which an IR run does not read, and no other check was run on
the trials. T0 gives release 1.0's DEF byte for byte and its figures.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 12 20

   * - Trial (per rail)
     - VDD drop
     - VSS drop
     - M6-M7 vias
     - M6 / M7 tracks
     - Outermost ties from the south / north edge (VDD, VSS)
   * - T0: release 1.0, 14 ties half a pitch apart, M7 6.4 um
     - 2.07%
     - 2.20%
     - 686
     - 8.0 / 22.1%
     - 4.9 / 8.9, 10.4 / 3.5 um
   * - T1: 14 paired ties, centred
     - 2.08%
     - 2.11%
     - 686
     - 8.0 / 22.1%
     - 6.5 / 7.3, 7.1 / 6.7 um
   * - T2: T1 with M7 at the old 6.016 um pitch
     - 2.01%
     - 2.04%
     - 728
     - 8.0 / 23.4%
     - as T1
   * - T3: 15 paired ties at 10.368 um, centred
     - 1.94%
     - 2.01%
     - 735
     - 8.6 / 22.1%
     - 5.6 / 4.5, 6.1 / 4.0 um
   * - T4: T3 with M7 at 6.016 um
     - 1.88%
     - 1.95%
     - 780
     - 8.6 / 23.4%
     - as T3
   * - T5: the grid of commit 7a473a6 (15 and 14 ties, M5 4.992 um, M7 6.016 um)
     - 1.55%
     - 2.07%
     - 780 / 728
     - 8.3 / 23.4%
     - 2.2 / 0.8, 7.6 / 6.2 um
   * - T6: 15 paired ties at 10.88 um, first VDD tie at 2.704 um
     - 1.73%
     - 1.73%
     - 735
     - 8.6 / 22.1%
     - 2.2 / 0.8, 2.8 / 0.2 um

Every worst point is the parse-graph SRAM (92.3, 72.6) for VDD and the clock
buffer ``clkbuf_3_0_0_core_clk`` (80.9, 59.4) west of it for VSS. In the
paired trials the VSS tie stands 0.588 um north of its VDD tie, in the ECO
0.576 um (on the M6 track grid).

Neither the tie count nor the M7 pitch explains the rise. One more tie pair,
spread over the core, gains 0.10 to 0.14 points (T1 to T3), and the old M7
pitch 0.06 to 0.07 (T1 to T2, T3 to T4), while T4 has as many M6-M7 vias as
the old VDD grid and still drops 0.33 points more than T5. What follows the
drop is how near each rail's outermost tie stands to the north and south
edges, where the M7 strap ends are the supply pins. Before the first tie the
current has only M7 to flow in, and M5 joins it at the first tie. The old
VDD grid had ties 2.2 and 0.8 um from the edges, release 1.0's stopped 4.9 and
8.9 um short. T6 puts the fifteenth pair at the edges with M7 unchanged and
gains 0.35 points on VDD and 0.38 on VSS against T1. The 0.17 points that
remain between T6 and T5 on VDD belong to the M7 pitch, the M5 pattern and
the tie phase together, which were not separated.

Release 1.1 therefore takes 15 pairs at the 10.88 um pitch. The grid stage's
rule, pairs centred in the core, puts the first VDD tie at 1.744 um, so the
outermost ties stand 1.2 um from either edge, a little nearer than in T6. Its
drop comes from the release run below, not from a trial. The M7 pitch stays,
because a 6.016 um pitch balances M7 over only one SRAM and moves the signal
pins.

The release run's IR check, on release 1.1 itself:

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1
   * - VDD
     - 2.07%, 14.5 mV at the parse-graph SRAM (92.3, 72.6)
     - 1.71%, 12.0 mV at the parse-graph SRAM (92.3, 72.6)
   * - VSS
     - 2.20%, 15.4 mV at ``clkbuf_3_0_0_core_clk`` (80.9, 59.4)
     - 1.69%, 11.9 mV at the parse-graph SRAM (92.3, 72.2)

The ties take 8.6% of the M6 tracks and the M7 straps 22.1% as before, and
the floorplan check holds both rails equal: 74 M5 straps, 15 M6 ties, 49 M7
straps, 1,110 M5-M6 and 735 M6-M7 vias, and the same over all 11 SRAMs. VSS
no longer drops more than VDD, and both peak at the same SRAM.

Ready port in both readings
---------------------------

A port budget counts from the clock arrival at its reference pin. The
flow's timer takes the early arrival there for a setup check, sign-off the
late one, about 50 ps later at SS. Release 1.0 missed the flow's reading by
8.5 ps on the assertion of ``core_rst_n`` through the port synchronizer to
``s_axis_tready``::

  11.89  542.89 v core_rst_n (in)
  22.67  566.14 v reset_feed_0/Y (BUFx12f_ASAP7_75t_SL)
  82.94  649.08 ^ u_stream_port_reset.stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
  41.34  690.46 ^ _058577_/Y (OA222x2_ASAP7_75t_SL)
  10.65  701.27 v _062010_/Y (NOR2x2_ASAP7_75t_SL)
  18.63  720.03 v output8088/Y (BUFx6f_ASAP7_75t_SL)
         711.89   data required time
          -8.53   slack (VIOLATED)

The synchronizer's last stage, the port gate (OA222x2 and NOR2x2) and the
output buffer already stand within 2 um of the ready pin, and the feed buffer
at the reset pin 104 um east, with the wire between them on M6. Sessions on
release 1.0's extracted database weighed each choice before the ECO was
written (slack of this path, with the edited nets estimated):

.. list-table::
   :header-rows: 1

   * - Change
     - Slack
   * - None (release 1.0)
     - -8.5 ps
   * - Output buffer BUFx2, BUFx3, BUFx4, BUFx4f, BUFx5 or BUFx8 instead of BUFx6f
     - -17.4 to -9.9 ps
   * - NOR2x1 instead of NOR2x2, with each buffer
     - -15.6 to -8.7 ps
   * - Like pins of the gate swapped, within and between its input pairs
     - -9.9 to -8.4 ps
   * - Output buffer taken out, the NOR2x2 driving the pin
     - +4.5 ps
   * - That, with the feed buffer BUFx6f, BUFx8, BUFx10, BUFx12 or BUFx16f
     - -2.5 to +2.7 ps
   * - Inverter pair of its own from the reset pin to the clear, with the buffer
     - -25 to -21 ps

Only taking the output buffer out closed the path, and a first ECO did that
(commit 252b124, +5.2 ps after routing). Its whole sign-off run from a clean
checkout passed every check but one, ``electrical``, which wants a buffer or
pad between every port and logic::

  FAIL  electrical   12 of 13 items passed, 694 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tready

So the buffer stays. Putting the synchronizer at the reset pin would move
the 100 um wire to the flop's x1 output, which would then need a buffer of
its own, and the Liberty table of the flop leaves little else: its clear to
QN takes 55.9 ps with a 5 ps edge and 61.5 ps with the 55 ps edge that the
wire gives it, at its 1.1 fF load. The ECO's repair, with logic frozen and
the reset network held, sized four cells beside the path, and the rerouting
moved the clock arrival at the reference pin 4.1 ps later. Release 1.1
reads::

  11.89  543.66 v core_rst_n (in)
  23.15  566.81 v reset_feed_0/Y (BUFx12f_ASAP7_75t_SL)
  78.61  645.41 ^ u_stream_port_reset.stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
  41.39  686.80 ^ _058577_/Y (OA222x2_ASAP7_75t_SL)
  10.82  697.62 v _062010_/Y (NOR2x2_ASAP7_75t_SL)
  18.82  716.45 v output8088/Y (BUFx6f_ASAP7_75t_SL)
         715.99   data required time
          -0.85   slack (VIOLATED)

It stays listed, 0.8 ps short in the early reading. The cause is the pin
order: the reset pin stands at the east end, and the 104 um to the ready pin
cost about 17 ps of wire and about 5 ps more in the flop, through its slow
clear edge. The change that closes it is a pin change for a later release:
``core_rst_n`` beside ``s_axis_tready`` in the stream sideband, which should
leave more than 15 ps in hand.

Worst slack of each port group, setup at SS and hold at FF, in both readings:

.. list-table::
   :header-rows: 1

   * - Port group (ps)
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - stream inputs
     - +56.6
     - +63.8
     - +21.1
     - +20.7
   * - ``s_axis_tready``
     - -0.8
     - +55.5
     - +29.3
     - +51.8
   * - ``result_ready``
     - +78.1
     - +86.8
     - +33.1
     - +30.2
   * - ``result_data``
     - +216.3
     - +256.5
     - +42.7
     - +60.8
   * - ``result_valid``
     - +50.1
     - +107.1
     - +26.9
     - +49.3
   * - AXI4-Lite inputs
     - +421.1
     - +449.1
     - +15.4
     - +16.0
   * - AXI4-Lite outputs
     - +378.1
     - +436.8
     - +70.8
     - +73.3
   * - resets (from the pins)
     - -0.8
     - +42.6
     - +31.5
     - +30.6
   * - ``scan_in``
     - +145.6
     - +149.6
     - +25.9
     - +25.5
   * - ``scan_out``
     - +101.1
     - +128.1
     - +39.5
     - +67.5

The flow's figures are the ECO stage's own report, the sign-off figures the
worst endpoint of each group in sign-off's timing tables (func mode, SS for
setup and FF for hold). For an input group the sign-off figure is the worst
endpoint whose worst path starts at those ports, so a path from them that is
not its endpoint's worst is not in it. The reset group includes the
assertion paths through the synchronizers' clears, which is where both
readings of ``s_axis_tready`` come from.

Clock lead
----------

The rerouting around the new ties moved the ``core_clk`` tree by a few
picoseconds, and ``axil_clk`` now leads it by 20.1 ps at SS (mean arrival at
the registers, 328.5 against 308.3 ps in sign-off's clocks check) and 17.5 ps
at FF, where release 1.0 had 18.3 ps at SS. The plan bounds the lead at 20 ps.
Every path between the clocks is timed with the real arrivals and passes, so
the 0.1 ps over the bound costs no check, and it stays listed. Making
``axil_clk`` later by one LVT delay buffer (about 2.7 ps) would bring it back,
but the reset's input budget counts from ``axil_clk``, so the early reading
of ``s_axis_tready`` would lose as much. The ECO leaves the trade open.

Hand-off views
--------------

``make views``, ``make views-start`` and ``make views-compare`` on the layout
of the release run (the same DEF as the working build, sha256 ac1b90d3)
wrote both releases' views and compared them. The abstract's 797 signal pins
and both supply pins are equal in name, direction, layer and shape, and the
obstructions are the same on M1 to M7. Each model agrees with the layout's
own timing within 0.5 ps at every corner, hold and the min arcs included.
Every timing figure but one moved with the rerouting::

  group              figure                     release-1.0 release-1.1    diff  port and corner
  core_rst_n         to s_axis_tready max SS          162.6       158.5    -4.1  s_axis_tready SS
  core_rst_n         to s_axis_tready min FF           57.8        59.8    +2.0  s_axis_tready FF
  core_rst_n         to result_valid max SS           161.0       157.5    -3.5  result_valid SS
  core_rst_n         to result_valid min FF            55.7        57.7    +2.0  result_valid FF
  s_axis_tready      clock to output max SS           595.8       610.5   +14.8  s_axis_tready SS
  s_axis_tready      clock to output min FF           241.5       245.3    +3.8  s_axis_tready FF
  result_data        clock to output max SS           531.1       538.2    +7.1  result_data[63] SS
  AXI4-Lite R        input hold                        69.0        68.6    -0.4  s_axil_rready FF
  compare  pins equal, obstructions differ on 0 layers, 57 of 58 timing figures changed, pass

The latest core_clk insertion at SS moved from 339.8 to 344.5 ps and the
earliest from 243.8 to 246.0 ps. The clock-to-output of ``s_axis_tready``
rose most, 14.8 ps at SS, and still leaves the ready port's register path
far inside its budget (the worst slack of the group is the reset path above).
The integration notes list what chip integration must time again.

Equivalence
-----------

The sign-off ``rtl`` check of release 1.0 left 110 of its 42,201 compare
points undecided, and it says that they rest on 20,000 random cycles. They are
the 30 ``memory_address`` registers of the five dimensions and bits 5 to 1 of
the walker's 16 ``length_q`` entries (points.txt of the check). Each holds the
low bits of a wide count of set bits: the interval index over the 63
comparator bits, and the kept bytes of ``s_axis_tkeep``. Synthesis builds
these counts as trees of full adders that share no inner node with the RTL's
adders, and the check's proof stopped at its conflict limit on these 110
outputs without a counterexample (its case file is empty). Bit 0 of each
length register and of the two length stages behind it was removed by
synthesis as unused, because lengths are compared only with 40 and with odd
values. These are 18 points that the check lists as only in the RTL.

In the same run the ``equiv`` check proved every register of the final
netlist equal to the synthesized one, with nothing undecided. The project's
own equivalence job proves the placed netlist (``make place-equiv``, in CI)
and now the final one (``make final-equiv``, in ``make signoff``) equal to the
RTL. It leaves the registers free and compares the 107 outputs and all 2,503
SRAM input pins, with ``scan_en`` and ``test_mode`` at 0. So the index
registers are proved at the SRAM address pins that each drives through one
inverter, and the length bits through the outputs and SRAM pins that they
reach. Nothing proves the length bits register by register. A job with the
registers paired one to one ended undecided (21,274 registers without a
partner) and is not used.

What was not run
----------------

The trials ran the IR check alone. The sessions that weighed the reset path
read timing on release 1.0's extracted wires with the edited nets estimated,
and only the chosen change was routed. The SRAMs keep typical-only views, so
their timing, the power and the IR drops are estimates.
