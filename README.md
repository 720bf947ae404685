# Willemite-CLS

Willemite-CLS is the IPv6 extension-header classifier of a carrier firewall
ASIC. It takes the first 512 header bytes of each packet from a 512-bit
AXI4-Stream, walks hop-by-hop, routing, destination-options and fragment
headers to the upper-layer header, builds a key of five 16-bit fields
(`DIMENSIONS` = 5) and matches it against 256 rules. The winning rule's action
leaves on a 64-bit result port, and the tables are written over AXI4-Lite.
The block is one flat level, `willemite_cls`, on ASAP7 with the metal stack
cut to M1 to M7, at 1.1 GHz, with 53,126 synthesized cells and eleven SRAMs.

<img src="doc/layout_routed.png" alt="routed layout" width="560">

The routed block: header-buffer SRAMs under the byte pins along the north
edge, the parse-graph SRAM hanging between them, the action SRAM at the east
end and the five interval SRAMs along the south edge.

## Targets and results

Figures from release 1.1, commit 7e53bd8: `make signoff` and
`signoff run signoff/willemite_cls.toml --release` from a clean checkout of
that commit, with the project's own checks on the same layout
(runs/release-1.1.rst). Release 1.0 (commit 8a1b68d) is the previous release.

| Target | Limit | Measured |
|---|---|---|
| Throughput, two-beat packets with one extension header | 550 Mpps or more | 550.1 Mpps |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +42.6 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +38.5 ps (SS; removal +10.4 ps), +13.0 ps (FF) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized, 68,606 placed with trees, hold buffers and taps |
| SLVT share of cells | at most 32% | 7.8% |
| Outline | 2:1, long edge north, frozen at 48,850 to 48,900 um² | 312.66 x 156.33 um, 48,878 um² |
| Starting utilization | 48% | 47.9% |
| Static IR drop per rail | at most 2.5% | VDD 1.71%, VSS 1.69% (49.24 mW at TT, estimate) |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.6%, M7 22.1% |
| Shapes on M8, M9 and their vias in the GDS | none | none |
| Router violations, DRC, LVS | none | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100% (701 of 701), branches 99.6% (272 of 273) |

## Status

Signed off and released as 1.1 at commit 7e53bd8: the release run gave
SIGNOFF PASS with nothing pending, its frozen check held ports, pins, pin
order, outline and logic to release 1.0, and the project's own checks pass on
the same layout. Release 1.1 is an ECO of release 1.0 (commit 8a1b68d) that
chip integration can take in its place: the M6 ties are paired and one pair
more per rail brings the outermost ties to the fed edges, which took the IR
drop from 2.07% and 2.20% to 1.71% and 1.69%. Only `SIGNOFF PASS` from the
machine's `signoff` command counts as signed off; the project needs that
command and the four tools that tools/README.rst names.

Open, or resting on estimates:

- `s_axis_tready` passes its output budget as sign-off reads it, from the
  late clock arrival at the budget's reference pin, and misses by 0.8 ps
  (8.5 ps in release 1.0) when the budget counts from the early arrival, as
  the flow's timer reads it. The assertion of `core_rst_n` crosses 104 um
  from the east-end reset pin to the synchronizer under the ready pin. Every
  cell of the path is at its best size and the port keeps its buffer, which
  sign-off requires. A reset pin beside `s_axis_tready` would close it, a pin
  change for a later release (runs/2026-12-23-release-1.1-eco.rst). Every
  other port passes in both readings.
- `axil_clk` leads `core_clk` by 20.1 ps at SS against the 20 ps bound
  (18.3 ps in release 1.0), since the ECO's rerouting delayed the `core_clk`
  tree by a few picoseconds.
- Sign-off's comparison of the final netlist with the RTL leaves 110 of its
  42,201 points to random cycles. The project's equivalence job proves them
  at the SRAM address pins and the outputs, and the walker's length bits are
  not proved register by register (runs/2026-12-23-release-1.1-eco.rst).
- The SRAMs have a typical Liberty view only, so their timing carries a 10%
  derate and their power, and the IR drop, are estimates.
- The DRC deck ran on 103 of the die's 512 windows.
- The via stacks from the rails to M5 differ by 0.7% between VDD and VSS.

## Using it

    make ci          # the test command: testbench, flow through placement, equivalence, early sign-off, checks
    make final       # synthesis to GDS in build/final/, through release 1.0's stages and the ECO of 1.1
    make own-checks  # the targets that sign-off does not measure
    make views       # hand-off views and their check
    make views-compare  # views of release 1.1 and 1.0 (the ECO's start), and their comparison
    make views LEVEL=willemite_cls_d6  # the derivative's views in build/d6/views/, named willemite_cls_d6
    make signoff     # release 1.0's layout checked, the ECO, the own checks and the whole sign-off run, recorded

The layout flow is in flow/ (one script a stage, OpenROAD commands), the
constraints in constraints/, the sign-off configuration in signoff/ and the
tool-specific files in tools/. The chip team's notes on the views, pins,
clocks, resets, power and scan are doc/integration.rst. The design and its
floorplan are in doc/specification.rst, the ports and registers in
doc/interface.rst, the review in doc/design_review.rst, and the runs in runs/.
