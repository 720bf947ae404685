# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of 16-bit fields, one per
dimension, and matches it against 256 rules. The winning rule's action leaves
on a 64-bit result port, and the tables are written over AXI4-Lite. The block
is one flat level on ASAP7 with the metal stack cut to M1 to M7, at 1.1 GHz.
Two levels are built from the same RTL: `willemite_cls` at five dimensions
(eleven SRAMs, 53,126 synthesized cells), released as 1.1, and the derivative
`willemite_cls_d6` at six dimensions (twelve SRAMs, 58,588 cells), added in
release 2.0.

<img src="doc/layout_d6_routed.png" alt="routed layout of the derivative" width="560">

The routed derivative: header-buffer SRAMs under the byte pins along the north
edge, the parse-graph SRAM hanging between them, the action SRAM at the east
end and the six interval SRAMs in three facing pairs along the south edge.
Release 1.1's layout is doc/layout_routed.png.

## Targets and results

Figures from release 2.0, commit 5ab8cc3. Both levels were built from a clean
checkout of commit 5dd565e, whose `make signoff` wrote the record that
5ab8cc3 holds (run release-2.0-record), and again from a clean checkout of
5ab8cc3, whose `make signoff SIGNOFF_ARGS=--release` ran the whole sign-off
of each level with the release bars (run release-2.0), together with the
project's own checks on the same layouts (runs/release-2.0.rst). The flow's
readings come from the last stage's log of the same builds. Release 1.1's
level gives the final DEF and netlist of release 1.1 (commit 7e53bd8) by
checksum, so its column is release 1.1's layout.

| Target | Limit | `willemite_cls` (release 1.1) | `willemite_cls_d6` |
|---|---|---|---|
| Throughput, two-beat packets with one extension header | 550 Mpps or more | 550.1 Mpps | 550.1 Mpps |
| Walker step and match, last beat to result with n extension headers | 3 + 5 (n + 1) + 8 cycles | 15, 20, 29 cycles for n = 0, 1, 3 (bounds 16, 21, 31) | 15, 20, 29 cycles (bounds 16, 21, 31) |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +42.6 ps | +29.9 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | SS +38.5 ps (removal +10.4 ps), FF +13.0 ps | SS +33.9 ps (removal +10.3 ps), FF +11.9 ps |
| Port budgets, late reading of the reference clock (sign-off) | every group >= 0 | worst +42.6 ps (resets), `s_axis_tready` +55.5 ps | worst +29.9 ps (stream inputs), `s_axis_tready` +53.7 ps |
| Port budgets, early reading of the reference clock (flow) | every group >= 0 | `s_axis_tready` -0.8 ps, every other group positive | worst +0.8 ps (`s_axis_tready`) |
| Reset window (release 2.0's plan): reset-to-output setup in both readings, removal and recovery at the port synchronizers at SS and FF, `axil_clk` lead | all >= 0, lead <= 20 ps | not met: setup -0.8 ps early and +55.5 ps late, removal +10.4 ps, lead 20.1 ps at SS | met: setup +0.8 ps early and +53.7 ps late, removal +28.2 ps, recovery +568.6 ps, lead 16.9 ps (flow) and 15.7 ps (sign-off) at SS |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized, 68,606 placed | 58,588 synthesized, 78,274 placed |
| SLVT share of cells | at most 32% | 7.8% | 3.9% |
| Outline, 2:1 with the long edge north, die area goal | 48,850 to 48,900 um², and 54,050 to 54,100 um² | 312.66 x 156.33 um, 48,878 um² | 328.86 x 164.43 um, 54,074 um² |
| Starting utilization | 48% | 47.9% | 47.9% |
| Static IR drop per rail, each SRAM at 3 mW or more | at most 2.5% | VDD 1.71%, VSS 1.69% | VDD 1.86%, VSS 1.81% |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.6%, M7 22.1% | M6 8.7%, M7 21.8% |
| Shapes on M8, M9 and their vias in the GDS | none | none | none |
| Scan: eight chains that shift | all eight | 1,870 or 1,871 flops and 92 | 2,105 flops (seven) and 92 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100%, branches 99.6% | lines 100%, branches 99.6% |

## Status

Release 2.0 is signed off at both levels: the release run of commit 5ab8cc3
gave SIGNOFF PASS for `willemite_cls` and for `willemite_cls_d6` with nothing
pending, and the project's own checks pass on both layouts. Release 1.1's
level rebuilds release 1.1 unchanged (start, final checksums and its frozen
check against release 1.0). The derivative is new in 2.0, built from
floorplan to finish at six dimensions with the paired M6 ties in its grid
stage, its reset pin beside `s_axis_tready` and its views under the cell name
`willemite_cls_d6`. Only `SIGNOFF PASS` from the machine's `signoff` command
counts as signed off; the project needs that command and the four tools that
tools/README.rst names. Release 1.1 (commit 7e53bd8) and 1.0 (8a1b68d) are
the previous releases.

Open, or resting on estimates:

- Release 1.1's level keeps its layout and so misses the reset window of
  release 2.0's plan: `s_axis_tready` is 0.8 ps short when its budget counts
  from the early clock arrival at the reference pin (the flow's reading; it
  passes by 55.5 ps as sign-off reads it), and `axil_clk` leads `core_clk` by
  20.1 ps at SS against 20 ps. The derivative, with its reset pin beside the
  ready pin, holds the window.
- The derivative's `s_axis_tready` passes the flow's early reading by 0.8 ps
  only. The path is the reset's 200 ps budget, 186 ps of cells from the port
  to the pin (the clear of ASAP7's only asynchronous-clear flop takes 65 ps of
  it) and the 450 ps output budget (runs/2026-12-24-derivative-layout.rst).
- Sign-off's comparison of the final netlist with the RTL leaves 110 points
  (release 1.1) and 116 points (derivative) to random cycles: the interval
  SRAMs' address bits and the walker's length bits. The project's equivalence
  job proves both final netlists equal to the RTL with the registers free, so
  those points are proved at the SRAM pins and the outputs, and the length
  bits are not proved register by register.
- The derivative's view check accepts its model's input setup for
  `core_rst_n` 4.4 ps above the layout's at SS, on the safe side, because
  the model writer adds more than the layout's timing for one net on two
  inputs of a gate; with the inputs timed one by one the two agree.
- The placer put the derivative's final AND in the middle channel of the
  south band, not at the centre as planned. The pair vectors run on M6 over
  the south SRAMs (40% of M6 there at global route) and routed clean
  (run d6-congestion).
- The SRAMs have a typical Liberty view only, so their timing carries a 10%
  derate and their power, and the IR drop, are estimates.
- The DRC deck ran on 103 of 512 windows (release 1.1) and 113 of 561
  (derivative).
- The via stacks from the rails to M5 differ by up to 0.7% between VDD and
  VSS.

## Using it

    make ci                 # the test command: testbench, both levels through placement, equivalence, early sign-off, checks
    make final              # release 1.1's level: synthesis to GDS in build/final/, through release 1.0's stages and the ECO
    make final LEVEL=willemite_cls_d6   # the derivative to GDS in build/d6/final/
    make own-checks         # the targets that sign-off does not measure (LEVEL= as above)
    make views              # hand-off views and their check (LEVEL=willemite_cls_d6: named willemite_cls_d6, in build/d6/views/)
    make views-compare      # views of release 1.1 and 1.0 (the ECO's start), and their comparison
    make signoff            # both levels: layout, own checks, damaged copies, equivalence and the whole sign-off run, recorded

The layout flow is in flow/ (one script a stage, OpenROAD commands), with the
settings that differ by level in flow/levels/, the constraints in
constraints/, the sign-off configurations in signoff/ and the tool-specific
files in tools/. The chip team's notes on the views, pins, clocks, resets,
power and scan of both levels are doc/integration.rst. The design and its
floorplan are in doc/specification.rst, the ports and registers in
doc/interface.rst, the review in doc/design_review.rst, and the runs in runs/.
