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

Figures from release 1.0, commit 8a1b68d: `make signoff` and
`signoff run signoff/willemite_cls.toml --release` from a clean checkout of
that commit, with the project's own checks on the same layout
(runs/release-1.0.rst).

| Target | Limit | Measured |
|---|---|---|
| Throughput, two-beat packets with one extension header | 550 Mpps or more | 550.1 Mpps |
| Setup at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | WNS >= 0 | +38.1 ps |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +38.9 ps (SS), +13.2 ps (FF) |
| Cells | 100,000 at most (planned 50,000) | 53,126 synthesized, 68,606 placed with trees, hold buffers and taps |
| SLVT share of cells | at most 32% | 7.8% |
| Outline | 2:1, long edge north, frozen at 48,850 to 48,900 um² | 312.66 x 156.33 um, 48,878 um² |
| Starting utilization | 48% | 47.9% |
| Static IR drop per rail | at most 2.5% | VDD 2.07%, VSS 2.20% (49.22 mW at TT, estimate) |
| Power grid share of M6 and M7 tracks | at most 25% each | M6 8.0%, M7 22.1% |
| Shapes on M8, M9 and their vias in the GDS | none | none |
| Router violations, DRC, LVS | none | 0, pass, pass |
| Mutants caught | 85% (all), 70% (control) | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | lines 100% (701 of 701), branches 99.6% (272 of 273) |

## Status

Signed off and released as 1.0 at commit 8a1b68d: the release run gave
SIGNOFF PASS with nothing pending, and the project's own checks pass on the
same layout. Only `SIGNOFF PASS` from the machine's `signoff` command counts as
signed off; the project needs that command and the four tools that
tools/README.rst names.

Open, or resting on estimates:

- `s_axis_tready` passes its output budget by 48.2 ps as sign-off reads it,
  from the late clock arrival at the budget's reference pin, and misses by
  8.5 ps when the budget counts from the early arrival, as the flow's timer
  reads it. The assertion of `core_rst_n` crosses 104 um from the east-end
  reset pin to the synchronizer under the ready pin, through the only
  asynchronous-clear flop of the kit, in 182 ps (runs/2026-12-23-closure.rst).
  Every other port passes in both readings.
- The grid now gives both rails the same straps, ties and grid vias, and the
  drops rose from 1.53% and 1.86% to 2.07% and 2.20%. VSS still drops 0.13
  points more than VDD because of the phase of the M6 ties. A trial with each
  VSS tie beside its VDD tie gave 2.07% and 2.04%, and is not in release 1.0
  (runs/2026-12-23-closure.rst).
- The SRAMs have a typical Liberty view only, so their timing carries a 10%
  derate and their power, and the IR drop, are estimates.
- The DRC deck ran on 103 of the die's 512 windows.
- `axil_clk` leads `core_clk` by 18.3 ps at SS against the 20 ps bound.

## Using it

    make ci          # the test command: testbench, flow through placement, equivalence, early sign-off, checks
    make final       # synthesis to GDS in build/final/
    make own-checks  # the targets that sign-off does not measure
    make views       # hand-off views and their check
    make signoff     # make final, the own checks and the whole sign-off run, recorded

The layout flow is in flow/ (one script a stage, OpenROAD commands), the
constraints in constraints/, the sign-off configuration in signoff/ and the
tool-specific files in tools/. The chip team's notes on the views, pins,
clocks, resets, power and scan are doc/integration.rst. The design and its
floorplan are in doc/specification.rst, the ports and registers in
doc/interface.rst, the review in doc/design_review.rst, and the runs in runs/.
