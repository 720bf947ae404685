Willemite-CLS specification
===========================

Willemite-CLS classifies IPv6 packets by their extension-header chain. It takes
the first 512 header bytes of each packet from a 512-bit AXI4-Stream, walks the
hop-by-hop, routing, destination-options and fragment headers to the
upper-layer header, builds a key of ``DIMENSIONS`` 16-bit fields and matches it
against 256 rules. The winning rule's action leaves on a 64-bit result port, and
software writes the tables over AXI4-Lite. The chip carries eight copies, one
per 400G ingress pipeline, so we close the block once and place it eight times.

The block is one flat level, ``willemite_cls``, on ASAP7 with metal layers M1 to
M7 only. It runs at 1.1 GHz. Its synthesized netlist has 53,126 standard cells
and eleven SRAMs, as the whole sign-off run signoff-4 (commit 7a473a6) counted
them. What is seen at the ports and registers is given in the interface
description (*Willemite-CLS interface*), and this document does not repeat its
tables. Here we explain how the block works and derive its sizes and margins.

``DIMENSIONS`` may be 4 to 7. After the first synthesis it was set to the
value whose cell count, scan flops and clock gates included, comes nearest
50,000. That synthesis ran on the first full RTL before it was committed
(ad8d49d to d68a48f), and its counts include the SRAMs. Each dimension cost
about 7,000 cells and one SRAM, against the 4,500 that the plan assumed, so
five dimensions (52,420 cells) came nearest, ahead of six (59,361). A rerun on
the frozen RTL at commit 5220ba5 gave 53,137 cells at five, and five stayed
the nearest. Sign-off counts that same netlist without its eleven SRAMs, which
gives the 53,126 above. Both runs are in the run record *First synthesis and
the choice of DIMENSIONS*. Five dimensions give eleven SRAMs, and the last
interval SRAM stands alone at the east end of the south band. Nothing else
scales with the value. Sizes below are for five, with six and seven noted where
it matters.

Release 2.0 adds the derivative ``willemite_cls_d6`` at six dimensions, laid
out on its own outline beside release 1.1's level. Its section,
*Six-dimension derivative (release 2.0)*, gives what differs. Release 1.2 is
a functional ECO of release 1.1's layout, given in *Release 1.2*.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Storage
   * - ``cls_stream_in``
     - accepts beats, allocates a context per packet, counts the bytes
       received, keeps the 40-byte base header of beat 0 and writes beats to
       the header buffer
     - beat register, two free lists
   * - ``cls_header_buffer``
     - two banks selected by context bit 0, each two SRAMs wide (bytes 0 to 31
       and 32 to 63), row {context[3:1], beat}
     - 4 x fakeram7_64x256
   * - ``cls_walker``
     - context table, step scheduler, class table (256 x 4 bits), parse-graph
       read and 64-bit write staging, length rules, step limit and end reasons
     - 1 x fakeram_256x64
   * - ``cls_extractor``
     - loads the key at allocation and writes the fields that each step takes
     - key registers per context
   * - ``cls_dimension`` (one per dimension)
     - 63 boundary registers and comparators, interval index, interval SRAM
       and its write staging
     - 1 x fakeram7_64x256
   * - ``cls_rule_select``
     - pair AND beside the interval SRAMs, final AND, 256-to-8 priority
       encoder, action SRAM, issue register and result credits
     - 1 x fakeram7_256x32
   * - ``cls_result_out``
     - result format, result FIFO and skid buffer
     - 10 + 2 entries of 64 bits
   * - ``cls_axil_slave``
     - AXI4-Lite slave, register map, table requests to the core domain, phase
       marker
     -

SRAMs, clock gates and reset synchronizers sit behind wrappers (``cls_sram_*``,
``cls_clock_gate`` and ``cls_reset_sync``). Each SRAM has one port, samples its
address on the clock edge and drives read data about 218 ps later at all
corners. Its address and enable are driven straight
from registers at its pins, so in the pipelines below an SRAM access takes the
cycle that ends on the SRAM's own edge, and the read data is used in the next.

A packet goes through the block as follows. Its first beat takes a free context
(one of sixteen), and the key of that context is loaded from the base header.
Each beat is written to the context's rows of the header buffer. The walker then
steps the context once per header, reading the header's first eight bytes and a
parse-graph row, and takes up to two 16-bit fields into the key. When the walk
ends, the key goes to the issue register beside the dimensions and the context
is freed. Eight cycles later the result word, tagged with the packet's tag,
leaves at the result port. Walks end out of order, so results do too.


Packet contexts and banks
-------------------------

A context holds a packet's tag, its received length *L*, its parse state, the
offset of the next header, the class of the next-header value that points at it
and its step count. Context *c* lives in header-buffer bank *c*\ [0], in rows
{*c*\ [3:1], beat} of both SRAMs of the bank. A beat of 64 bytes fills one row in
each SRAM of its bank, so a beat write takes both SRAMs of that bank for the
cycle. The walker can then read only the other bank.

The stream allocates each new packet in the bank with fewer unfinished contexts
(allocated and not yet freed), and on a tie in the bank opposite to the previous
allocation. That bank always has a free context unless all sixteen are in use,
and only then does ``s_axis_tready`` stay low at the start of a packet. On the
sustained workload the counts stay level, so packets alternate between the banks
and each bank is written in runs of two cycles.

We first allocated in strict alternation. That ties a packet's bank to its place
in the stream, not to its cost, and it lost rate on mixed traffic. Take packets
that alternate between three extension headers and one. Strict alternation puts
all long walks in bank 0, which then needs four of each six walker steps and
can be read in only four of those six cycles (it is written in the other two).
It has no slack, so any cycle in which none of its contexts is ready is lost for
good. Counting unfinished contexts spreads the long walks over both banks, and
each bank keeps a spare read cycle.


Walker
------

A step works on one header. Its window is the eight bytes at the header's
offset. Extension headers start on 8-byte boundaries, so the window does not cross
a row or an SRAM, and offset bit 5 selects which SRAM of the bank is read. The
parse graph is addressed by {state, class}, and its entry format (next state,
length rule, terminal and fragment flags, two field extractions) is given in the
interface description, *Parse graph*. The class table maps each next-header value
to one of sixteen classes, so the supported chain is table content. Only the
length-rule encodings and the non-first-fragment stop are fixed in logic.

.. list-table:: Walker step
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 1
     - Pick the oldest ready context in the bank that is not written at the
       coming SRAM edge. Register the header-buffer address and the
       parse-graph address {state, class} at the SRAM pins.
   * - 2
     - Both SRAMs sample their addresses.
   * - 3
     - Read data (about 240 ps with derate), window select, parse-graph row
       decode, length rule, field select and the class of window byte 0.
   * - 4
     - Next offset, bounds and end checks, step count against ``STEP_LIMIT``.
   * - 5
     - Write-back of state, offset, class and step count, fields into the
       key, and on an end the key into the issue register and the context
       freed.

A context can be picked again in the cycle after its write-back, so it steps at
most once in five cycles. Five ready contexts keep the walker busy, one step
a cycle. On the workload a packet lives about fourteen cycles (two beats, the
write into the header buffer, two steps and a little waiting for its bank), so
about seven contexts are in use. Sixteen leave room for the bank pattern and for
longer chains.

The scheduler knows which bank is written at each SRAM edge one cycle ahead,
because a beat passes through the beat register and the write registers at the
SRAM pins. A context is ready when the beat that holds its window has been
written, or its packet has ended. Picking the oldest ready context in the free
bank, rather than round robin, is what lets the five-cycle step fit the two-cycle
write runs on the workload.

A parse-graph access from AXI4-Lite is staged as a 64-bit row and done in a
walker slot that the scheduler gives up, so it completes while traffic runs.
Steps picked before the slot read the old row and steps after it the new one.

**Walk ends.** The interface description, *Walk*, gives the outcome of a step,
the order of the checks and the end reasons, and *Result word* gives their
codes. The truncation check comes before any field is taken and looks at each
byte that the step uses, not only at the window's start. A step cannot then
classify a packet on bytes that were not received, or on a stale row left by the
previous packet in the same context.

**Issue register held.** A walk can end while the issue register still holds a
key that the matcher has not taken (``issue_free`` low). The write-back is then
dropped as a whole, so state, offset, key and allocation are unchanged, and the
scheduler repeats the step later. Writing the new key would overwrite the
waiting one.


Key
---

Every dimension of a context's key is loaded when its first beat is accepted,
from the base-header halfword or the absent value that ``DIM_CFG`` selects. Steps
then overwrite dimensions with the fields they take. Because all dimensions are
loaded, no field of an earlier packet survives in a reused context.

Here is an example setup. ``DIM_CFG[2]`` selects base-header halfword 3 (next
header and hop limit), and each extension-header row takes its own halfword 0
into dimension 2, so after the walk bits 15:8 of dimension 2 hold the protocol of
the upper-layer header. A TCP row takes halfwords 0 and 1 into dimensions 3 and
4 (source and destination port), whose absent value is 0. A non-first fragment
then ends with ports 0, and rules can tell it apart from a packet with real
ports.


Matcher
-------

The terminal write-back loads the key, tag and end reason into the issue
register, which sits beside the dimensions, so the comparators see no 16-way
select. A key leaves the issue register when a result credit is free and no
table access holds issue that cycle. ``issue_free`` is computed from matcher
registers only.

.. list-table:: Match pipeline
   :header-rows: 1
   :widths: 8 60 32

   * - Stage
     - Work
     - Registered at its end
   * - 1
     - 63 comparisons per dimension, boundary at most key field
     - 63 bits per dimension
   * - 2
     - Count of set bits, the interval index (0 to 63)
     - index at the interval SRAM pins
   * - 3
     - Interval SRAM access
     - inside the SRAM
   * - 4
     - Rule-vector read and the AND of each pair of dimensions
     - pair vector in the pair's channel
   * - 5
     - AND of the pair vectors at the center
     - 256-bit vector
   * - 6
     - Priority encoder, lowest set bit wins, and hit
     - rule number at the action SRAM pins
   * - 7
     - Action SRAM access
     - inside the SRAM
   * - 8
     - Action or ``DEFAULT_ACTION``, result format
     - output register, or a FIFO entry

The interval index counts boundaries, so the boundaries need no order. From the
issue register to the port is eight cycles, which is the bound in the
requirements, so a stage can only be added by merging two others. The walker
completes at most one key a cycle and the matcher takes one a cycle.

**Table access in a held slot.** A boundary, interval or action access holds key
issue for one cycle and travels down the pipeline in that empty slot. A boundary
write is applied in the slot's stage 1, an interval access uses the SRAM in the
slot's stage 3 and an action access uses it in stage 7. A key therefore sees
either the old or the new table in all dimensions and in the action memory, and
no access takes the SRAM port from a key already in the pipeline.

**Result FIFO and credits.** ``result_ready`` reaches only the skid buffer (output
register and skid register), so back-pressure cannot reach the matcher's stall
logic in the same cycle. Instead, a key issues only while the result FIFO has
room for all keys in flight. The credit counter sits beside the issue register.
A credit is taken at the edge that moves a key out of the issue register and
returned at the edge where its result leaves the FIFO for the skid buffer,
seven cycles later. The issue logic can spend it again for the key that moves
at the next edge, so one key a cycle holds eight credits at once, and the FIFO
has eight entries. With seven, the rate falls to seven keys in eight cycles.
The eight entries also hold every key in flight while ``result_ready`` is low,
so a stalled port stops key issue without losing a result. When the FIFO is
empty and the skid buffer can take it, stage 8 loads the output register
directly.

The result word is given in the interface description, *Result word*. It carries
the end reason, so downstream logic knows how each walk ended.


Throughput
----------

The stream admits a new packet at most every second cycle and takes one beat a
cycle, and the walker makes one step a cycle. A packet with *b* beats and *n*
extension headers (*n* + 1 steps) therefore costs max(2, *b*, *n* + 1) cycles.
The requirement's 550 Mpps is one packet in two cycles, 1000 / (2 x 0.909 ns)
= 550 Mpps. It holds for two-beat packets with one extension header, and then
the walker is fully busy.

.. list-table::
   :header-rows: 1

   * - Packets
     - Cycles
     - Mpps
   * - two beats, one extension header (the workload)
     - 2
     - 550
   * - routing header with four segments and TCP, 132 bytes (three beats)
     - 3
     - 367
   * - two beats, three extension headers
     - 4
     - 275

The bench's workload run sends back-to-back two-beat packets with one hop-by-hop
header and an upper-layer header, with ``result_ready`` high. It must lose no
cycle in steady state.


Table access and the phase marker
---------------------------------

The register map is given in the interface description, *Register map*. The
AXI4-Lite slave takes one transaction at a time and turns it into a request on
the core-domain table bus, which all table owners see. The owner answers
once, one or more cycles later. The slave answers the global registers and
unmapped addresses itself.

The two clocks are synchronous and transfers between them have no
synchronizers, but the core domain needs to know the phase. An ``axil_clk``
register toggles in each AXI4-Lite cycle. The core samples it twice in a row, and
when the two samples differ the current core cycle ends on an ``axil_clk`` edge.
A request from the AXI4-Lite side is taken once, in that marked cycle, and a
response from the core is registered so that it is high during a marked cycle.
Without the marker, a one-cycle core pulse on the wrong core edge would be missed
by ``axil_clk``, and a one-cycle AXI4-Lite request would be taken twice.


Clocking
--------

The ``core_clk`` tree serves the registers and all the SRAMs. The SRAM inputs
need 50 ps of hold at all corners, so we take the SRAM clock pins off the tree
before clock-tree synthesis and hang them on a tree net about 40 ps ahead of the
registers' mean arrival. The short register-to-SRAM paths pay those 40 ps, and
the SRAM read paths get them. The ``axil_clk`` tree is small and is balanced to
the ``core_clk`` insertion delay within 20 ps. Sign-off times the two clocks as
synchronous with propagated trees, so this balance is measured, not assumed.

The port budgets count from the mean clock arrival at the port registers, so
each input lands in a register and each output leaves one.


Resets
------

Each reset port drives a two-stage synchronizer of asynchronous-reset flops in
its own domain, which asserts at once and releases two edges after the port.
The rest of the logic uses synchronous reset, because ASAP7 scan flops have no
asynchronous reset. SRAM contents are never reset. The interface description,
*Clocks and resets*, gives what each reset does. In short, a core reset drops
the packets in flight and the register tables, and the slave answers SLVERR to a
transaction it had accepted. An AXI4-Lite reset clears only the slave, traffic
runs on, and the core completes or drops its access and the late response is
dropped. After a core reset, software must reload the register tables, while the
parse graph, interval rows and actions survive.

No port accepts a transfer while the logic behind it is in reset. Each ready
output is gated by the synchronizer outputs of the domains behind it, which fall
as soon as the reset asserts (``s_axis_tready`` behind the core reset, the
AXI4-Lite readies behind both). ``result_valid`` is gated by the core reset.

An asynchronous fall of a ready output could land just before the master's
clock edge, and the master could then see a handshake that the block never took
and wait for ever for its response. The chip's reset controller therefore
asserts and releases each reset 100 to 200 ps after an ``axil_clk`` edge, and we
time the assertion path from the reset ports to the ready outputs against the
port budgets. Each path gets its clock period less the 200 ps reset input delay
and the port's output budget, which leaves 259 ps to ``s_axis_tready``, 309 ps
to ``result_valid`` and 818 ps to the AXI4-Lite readies, before uncertainty.
The 100 ps floor is the controller's own clock-to-output and wire, and it
covers the removal check of the synchronizer flops, which a floor of 0 missed
by 95 ps at FF.

The synchronizer that clears the whole core drives about 15,000 reset inputs,
and its tree would take most of those 259 ps. Each gated port therefore takes
its reset from a synchronizer of its own, placed under its pin:
``u_stream_port_reset`` and ``u_result_port_reset`` on ``core_clk``, and
``u_axil_port_core_reset``, a copy of the core reset synchronized on
``axil_clk``, for the AXI4-Lite readies. The core's own synchronizer output is
launched on a ``core_clk`` edge that can fall between two ``axil_clk`` edges,
which leaves 909 - 800 - 47 = 62 ps for the readies, less than one flop's
clock-to-output, so the AXI4-Lite gate must come from the ``axil_clk`` domain.
On release, the AXI4-Lite readies return from an ``axil_clk`` register once both
resets have released, so they do not rise on a core edge in the middle of an
AXI4-Lite cycle.

The minimum length is set by the slower clock. A register needs one edge of
its own clock with its reset low, and for ``axil_clk`` that edge may come almost
two core cycles after the assertion. A reset of two ``axil_clk`` cycles (four
core cycles) that starts and ends just after ``axil_clk`` edges holds through two
``axil_clk`` edges. At the first, the AXI4-Lite side is cleared, or in a core
reset it sees the core in reset and turns its open transaction into SLVERR. By
the second, each value that was in transit between the clocks at the assertion
(a request waiting for its marked cycle, a response held for an ``axil_clk``
edge) has been taken or cleared at both ends. Releasing just after an
``axil_clk`` edge gives the first synchronizer stage almost a full period, so the
release is timed like any other input and the first cycle after a reset has a
known phase.


Scan and clock gating
---------------------

All flops except the synchronizer stages are scan flops (SDFH), in eight chains
that are stitched by location after global placement. No chain crosses clock
domains, so no lockup latches are needed. The ``axil_clk`` flops form one
of the eight chains and the core flops share the other seven evenly. The ASAP7
SDFH cells have only a QN output, so each flop inverts the data it shifts and a
chain's output is its input inverted once per flop. The scan shift simulation
accounts for this parity. In ``shift`` mode both clock ports run at 100 MHz,
``scan_en`` and ``test_mode`` are 1, the clock gates pass the clock through
their test input, and the synchronizers are bypassed so that scan controls the
resets.

Clock gates cover the registers that hold their value in most cycles: the
boundary registers of each dimension, the key registers of each context and the
class table. A gate's
enable is ORed with the reset, so the synchronous reset reaches the registers
behind it.


Floorplan
---------

The outline was taken once, from the synthesized netlist of the frozen RTL
(commit db916c2). The core area is (cell area + SRAM area) / 0.48. The die is
2:1 with the long edge north, the core sits 0.54 um inside it, and the core
height is a whole number of 0.27 um rows. Both areas are the sum of the
masters' LEF sizes. The floorplan stage printed, for that netlist::

  outline: cells 8133.6 um2, SRAMs 15058.3 um2, die 312.660 x 156.330 um, core 311.580 x 155.250 um, utilization 0.479

The netlist holds plain flops, because the scan flops are swapped in after the
power grid, and no tap cells, which the floorplan adds after the outline is
taken. The 23,191.9 um² of cells and SRAMs over 0.48 ask for a core of
48,316 um². The smallest 2:1 die that holds it has a core of 575 rows
(155.25 um) by 5,770 sites (311.58 um), which gives a starting utilization of
47.9%. The outline is frozen at these figures, and the layout settings give
the die as fixed figures rather than deriving it again.

.. list-table::
   :header-rows: 1

   * - ``DIMENSIONS``
     - Netlist
     - SRAMs
     - SRAM area
     - Cells
     - Core
     - Die
   * - 5
     - frozen RTL, commit db916c2
     - 9 x (33.25 x 46.8), 16.72 x 42, 8.36 x 42
     - 15,058.3 um²
     - 8,133.6 um²
     - 311.58 x 155.25 um, 48,373 um²
     - 312.66 x 156.33 um, 48,878 um²
   * - 6
     - first synthesis, not laid out
     - 10 x (33.25 x 46.8), 16.72 x 42, 8.36 x 42
     - 16,614 um²
     - 8,715 um²
     - 325.62 x 162.27 um, 52,838 um²
     - 326.70 x 163.35 um

The 6 row is the plan's comparison, worked out by the same rule. Its cell area
is the first synthesis's total at six (run record *First synthesis and the
choice of DIMENSIONS*) less the SRAMs at their Liberty area, which is what
synthesis counts them at. At five the SRAMs' Liberty area is 370 um² below
their LEF area, so taking them out at their LEF area would undercount the
cells by that much. At five the first synthesis gave 7,706 um² of cells,
against 8,133.6 um² at the freeze. The derivative of release 2.0 takes its
outline from the frozen RTL synthesized at six (9,020.4 um² of cells), as its
own section derives.

The SRAMs have all their signal pins on their west edge on M4, so they are
placed as R0 or MY in pairs whose pins face a shared channel of about 25 um.

- **North band.** The four header-buffer SRAMs stand under the byte pins, one
  facing pair for bytes 0 to 31 and one for bytes 32 to 63. The stream input
  registers form a thin row under the pins, and the write data drops into each
  pair's channel.
- **Middle band.** The walker, context table and extractor sit below the
  header-buffer channels, with the parse-graph SRAM among them. The final AND
  and the priority encoder sit at the center. The action SRAM, result buffer and
  AXI4-Lite logic sit at the east end under their pins.
- **South band.** The interval SRAMs stand in facing pairs along the south edge.
  Each pair's channel holds its two read registers and their AND, so only
  three 256-bit vectors (768 wires) reach the center, on M4 and M6, instead of
  six. The boundary registers and comparators of each dimension sit just north of
  their SRAM, and each dimension stages its 256-bit writes beside the SRAM, so
  only the 32-bit table bus crosses the die. With an odd ``DIMENSIONS`` the last
  SRAM stands alone at the east end with its own channel.

The SRAMs set the band heights. At five dimensions the die is 312.7 x
156.3 um. The north band takes the 46.8 um header-buffer SRAMs and a 14 um strip
of input registers under the pins, and the south band the 46.8 um interval
SRAMs, which leaves about 50 um between them for the walker, the extractor, the
comparators and the final AND. The parse-graph SRAM (42 um tall) hangs from the
seam between the two header-buffer pairs into that band, and the action SRAM
stands at the east end of the north band under the result and AXI4-Lite pins.
Across the width, two interval pairs and the lone fifth SRAM take
2 x (2 x 33.25 + 25) + 33.25 = 216 um of 312 um, and the gaps between them are
about 25 um. At seven dimensions the south band holds seven SRAMs and four
channels in 335 um, which leaves about 2 um, so there the channels must not
grow past 25 um.

**Pins.** The ports add up to 797 pins: 594 for the stream input, 1 for ready,
66 for the result port, 114 for AXI4-Lite, 4 clocks and resets and 18 for test.
They alternate between M5 and M7 (both vertical) along the 312 um north edge,
which gives each layer one pin per 0.78 um, or one per 16 M5 tracks (0.048 um
pitch) and one per 12 M7 tracks (0.064 um pitch). The power straps take about
a quarter of the M7 tracks and about a third of the M5 tracks at the edge, so a
pin still finds a free track about one in ten. The pin count is not the limit.
The risk is the routing beneath the byte pins, where the input row and the
header-buffer channels meet.

Scripts place the macros, pins, keep-outs and channels by query, and a CI script
holds the placed design to them.


Power grid and IR drop
----------------------

The top-level grid meets the block on M7 at the north and south edges only, so
the block's supply pins are the ends of its M7 straps on those edges. M1 and M2
carry the cell rails, M5 and M7 carry straps from north to south, and M6 ties
them. The SRAMs' M4 rails are reached by M5 straps over them.

For IR analysis each SRAM counts as 3 mW. The flow adds to each SRAM master the
difference between 3 mW and the lowest Liberty power of its instances in the
workload, so no SRAM counts less. Eleven SRAMs give 33 mW, and the logic is
estimated at 30 to 50 mW at the typical corner. At 0.7 V that is 90 to 119 mA
per rail.

The straps form a sheet fed from two edges a height *H* apart, with a uniform
load. Its drop at the middle is j R H² / 8, with j = I / (W H) and R = 1 / G,
which for W = 2H is I / (16 G). G is the north-south conductance of a rail's
straps in siemens per square. With sheet resistances of 0.40 ohm for M7 and 0.46
ohm for M5, M7 straps on 8.5% of the width per rail and M5 straps on 12% per
rail give G = 0.085 / 0.40 + 0.12 / 0.46 = 0.47. The drop is then 12 to 16 mV,
or 1.7% to 2.3% of 0.7 V, against the 2.5% limit. The outline keeps its 2:1
ratio at seven dimensions, so the drop there grows only with the current.
Each rail is judged alone. The margin at the high end is small, and the drop
in vias and the M1 and M2 rails comes on top of this sheet estimate, so the IR
run is the real check.

The M7 straps are 0.544 um wide, one per rail every 6.4 um, and the M5 straps
0.504 um wide, one per rail every 4.224 um. A wide strap blocks more tracks
than its width, because wide metal needs 0.072 um of space, so a 0.544 um
strap blocks 11 M7 tracks for 8.5 tracks of metal. The two rails then take
22% of the M7 tracks, under the 25% limit. A wider M7 strap at this pitch
would block 13 tracks and pass the limit. The M5 straps block about 30% of the
M5 tracks, for which there is no limit. The M6 ties, 0.288 um wide every
10.88 um per rail, take 8% of their tracks. The seven-layer technology LEF
only removes M8, M9 and their vias, so sign-off uses the kit's sheet
resistances.

Both rails get the same grid. VDD straps sit on a track and VSS straps half a
pitch east or north, and the first VDD strap and the last VSS strap stand
about equally far from the core edges, so each rail has 74 M5 straps, 14 M6
ties and 49 M7 straps. Over an SRAM, a rail with one strap more would also
have more vias into the SRAM and from M6 to M7 there, and its drop would be
lower. A 33.25 um SRAM holds about 7.9 M5 pitches and 5.2 M7 pitches, and the
pitches above were chosen so that an even number of straps, as many of each
rail, fits over it at most places. The floorplan then moves each SRAM by the
least amount, at most a few micrometres, to such a place where no strap lies
partly over its edge, and the grid picks the M6 offset at which the ties
balance over every SRAM in the same way. Rows stop 2.2 um above and below the
SRAMs, rather than the 2 um halo, which makes the VDD and VSS rails equally
long. The via stacks from the rails to M5 still differ by about 0.7%, because
the rows between SRAMs end at different places against the strap pattern. The
floorplan check holds the straps, ties and grid vias of the two rails equal
across the core and over each SRAM.


Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 that chip integration can take in place
of it without touching its floorplan or its verification. It keeps the ports,
the pin shapes and their order, the outline and the logic. The flow rebuilds
release 1.0's finished layout with release 1.0's stages, which the head keeps
as they were, compares that layout's DEF and netlist with the checksums of
release 1.0's clean build, and then runs one ECO stage on its database. The
sign-off configuration names that layout as the start of a frozen comparison.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept from release 1.0
     - How
   * - Ports, pin shapes and pin order, die and core
     - Not touched by the ECO, held by sign-off's frozen check
   * - Logic, with every register and its name
     - The repair may only size, buffer, clone gates and swap like pins, and
       logic cones are not rebuilt. Held by sign-off's frozen check.
   * - Scan chains, their order and lengths
     - Not stitched again, so the chip's test patterns stay valid
   * - SRAM places, M5 and M7 straps, supply pins
     - Not touched, because the signal pins take the tracks between the
       straps
   * - Clock trees
     - Not rebuilt. Cells the repair sizes or adds are legalized around the
       cells that stay.

One thing changes by design, the M6 ties, and the routing of the nets that
they move follows.

In release 1.0 each VSS tie ran half a pitch (5.44 um) north of its VDD tie.
Current entering at the south strap ends then reached M5 sooner on VDD and at
the north ends sooner on VSS, and the parse-graph SRAM, south of the core's
middle, saw the higher drop on VSS. Each VSS tie now runs nine M6 tracks
(0.576 um) north of its VDD tie, so the two rails see the same path from
either edge. Pairs at the 10.88 um pitch leave room for a fifteenth pair, and
the outermost ties then stand about 1.2 um from the north and south edges,
where M7 is fed, so that M5 shares the current from there on. In release 1.0
the outermost ties stood 3.5 to 10.4 um from the edges. IR trials on release
1.0's layout, with only the grid changed, gave such a grid 0.35 point less
drop on each rail than 14 pairs, where 15 pairs spread over the core gained
0.1 and the old M7 pitch 0.07. The 30 ties take 8.6% of the M6 tracks. The
offset is chosen by the rule of the grid stage for the new phase: both rails
have as many ties across the core and over every SRAM, no tie lies partly
over an SRAM, and the pairs are centred in the core. The VDD ties move as
well, and the ECO takes up again the signal nets whose M6 wires lie in the
way of the new ties.

The assertion of ``core_rst_n`` reaches ``s_axis_tready`` through the clear of
the port synchronizer's last stage, the port gate beside the pin and the
port's output buffer. From the reset's 200 ps input budget to the 450 ps
output budget this path has about 181 ps at SS when the budget counts from
the early clock arrival at its reference pin, as a chip timer may read it.
Release 1.0 took 189 ps and missed by 8.5 ps. In release 1.1 the ECO's
repair sized four cells beside the path and the rerouted clock nets moved the
reference arrival, and the path misses by 0.8 ps in that reading. As
sign-off reads it, from the late arrival, it passes by more than 40 ps. Every cell on the path is
already at its best size and beside its pin, and the port needs its buffer.
What is left is fixed by the pin order. The reset pin stands at the east
end, 104 um from the ready pin, and that wire costs about 17 ps and slows the
flop's clear input to a 55 ps edge, which adds about 5 ps more to ASAP7's
only asynchronous-clear flop. A reset pin beside ``s_axis_tready`` would close
the path with more than 15 ps to spare, and it is the change named for a
later release.


Six-dimension derivative (release 2.0)
--------------------------------------

Release 2.0 adds a second level, ``willemite_cls_d6``: the same RTL at six
dimensions, with twelve SRAMs (four header-buffer, one parse-graph, six
interval and one action SRAM) and 1,536 rule-vector bits out of the interval
SRAMs, laid out on its own outline. Release 1.1's level stays as it is and
keeps building the same layout, which its build checks against the final DEF
and netlist checksums of release 1.1.

Both levels compile the same files. The top's ``DIMENSIONS`` default is the
configuration define ``CLS_DIMENSIONS``, which is 5 unless the design
description sets it, and the derivative's description sets it to 6. Synthesis,
the equivalence reference, the simulator and sign-off all take the define from
the level's description, so nothing can build one level at the other's count.
The testbench reads the count from the ID register. At five the synthesized
netlist is the same, byte for byte, as before the define.

``make LEVEL=willemite_cls_d6`` builds the derivative in build/d6 with its own
settings (flow/levels), from floorplan to finish with the paired M6 ties drawn
in the grid stage. It has no start, no second ECO stage and no frozen
comparison. The shared scripts keep release 1.1's values as their defaults.

**Outline.** Synthesis at six dimensions gives 58,588 cells without the SRAMs,
and the floorplan stage printed, for that netlist::

  outline: cells 9020.4 um2, SRAMs 16614.4 um2, die 328.860 x 164.430 um, core 327.780 x 163.350 um, utilization 0.479

The 25,634.8 um² of cells and SRAMs over 0.48 ask for a core of 53,406 um².
A 2:1 core of that area is 163.4 um tall. The smallest one with a whole number
of rows has 605 rows (163.35 um) by 6,070 sites (327.78 um), 53,543 um², which
gives a starting utilization of 47.9%. With 604 rows it would be 48.03%, over
the area. The die is 328.86 x 164.43 um (54,074 um²), 8.1 um taller and 16.2 um
wider than release 1.1's. This outline is frozen now, and the floorplan check
of the derivative fails on any SRAM count but twelve.

**Floorplan.** The bands of release 1.1 stay. The six interval SRAMs stand in
three facing pairs along the south edge, and each channel holds its pair's
read registers and pair AND, so three 256-bit vectors (768 wires) reach the
final AND, as at five dimensions. The placer put the final AND (256 OR3 cells,
since the vectors are kept inverted) and the priority encoder's first
registers in the middle channel, between interval SRAMs 2 and 3, rather than
at the centre. The outer pairs' vectors then run east and west along the south
band on M6 over the SRAMs, which block M1 to M4 there, and none of the 768
wires crosses the middle band. The run record of the derivative's first
layouts gives the congestion. The sixth SRAM takes 33.25 um
of the south band, so the gaps between pairs are about 27 um while the
channels stay at about 24 um after the SRAMs move onto the strap grid. The
header-buffer pairs stay under the byte pins with the parse-graph SRAM under
their seam, and the action SRAM at the east end. The floorplan stage placed
them at these lower-left corners (um):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - x
     - y
   * - interval, dimensions 0 to 5
     - MY, R0, MY, R0, MY, R0
     - 0.54, 57.93, 118.68, 176.21, 236.82, 294.48
     - 0.54
   * - header buffer 0, 2 (bytes 0 to 31)
     - MY, R0
     - 0.54, 57.93
     - 102.06
   * - header buffer 1, 3 (bytes 32 to 63)
     - MY, R0
     - 92.88, 150.36
     - 102.06
   * - parse graph
     - R0
     - 82.51
     - 60.06
   * - action
     - R0
     - 317.35
     - 106.38

**Pins.** The interface groups keep the ingress parser's order from west to
east, with the 64 header bytes under the header-buffer pairs. The derivative
places its clock and reset pins by the data flow. ``core_rst_n`` stands beside
``s_axis_tready``, at 196.0 um, 0.6 um from the ready pin, because its
assertion reaches ``s_axis_tready`` and ``result_valid`` through the port
synchronizers under those pins. ``core_clk`` follows it, so the core tree's
root stands near the middle of the die. ``axil_rst_n`` and ``axil_clk`` stand
at the east end after AXI4-Lite, beside their logic, and the test pins follow
them. The floorplan script, the floorplan check and the view check read the
same order (``pin_groups`` in the level's settings).

**Reset window.** The assertion of ``core_rst_n`` reaches ``s_axis_tready``
and ``result_valid`` through the port synchronizers' clears, and its release
reaches the same clears, where removal is checked. A short feed gains setup on
the first and loses margin on the second, so the derivative holds one window,
all of it at SS and FF: setup of the two reset-to-output paths with the budget
counted from the early and from the late clock arrival at the reference pin,
removal and recovery at both port synchronizers, and the ``axil_clk`` lead of
at most 20 ps on the ``core_clk`` mean insertion delay. The finish stage
reports the window in the flow's reading and the own check ``reset_window``
holds it. Sign-off reads the same paths from the late arrival. Removal at the
port synchronizers came out at +28.7 ps or more, so their clock needed no tap
of its own. The block's smallest removal margin, +10.3 ps at SS, is at the
core reset synchronizer, which is not part of the window.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flow, SS
     - Flow, FF
     - Sign-off, SS
     - Sign-off, FF
   * - ``core_rst_n`` to ``s_axis_tready``, setup
     - +0.8
     - +89.1
     - +53.7
     - +120.2
   * - ``core_rst_n`` to ``result_valid``, setup
     - +33.9
     - +132.0
     - +87.1
     - +163.0
   * - removal, stream and result port synchronizers
     - +28.2, +30.1
     - +41.9, +43.8
     - +28.7, +30.4
     - +42.0, +43.8
   * - recovery, stream and result port synchronizers
     - +568.6, +575.9
     - +615.0, +617.0
     - +570.2, +577.3
     - +615.9, +617.9
   * - ``axil_clk`` lead on the ``core_clk`` mean arrival
     - 16.9
     - 11.6
     - 15.7
     - 11.0

The flow's figures are from the finish stage of the build at commit 29cbd89,
sign-off's from the whole run d6-signoff-1 on the same layout. In release 1.1,
with the reset pin at the east end, the early reading of ``s_axis_tready``
misses by 0.8 ps (see *Release 1.1*), so the window is the derivative's own.

**Grid.** The straps, the paired M6 ties and the feed at the north and south
edges follow release 1.1. On the wider core the first VDD strap moves so that
both rails still have as many straps: 77 M5 straps per rail from 3.324 um and
51 M7 straps per rail from 2.832 um, at the same widths and pitches. The ties
pair as in release 1.1, each VSS tie nine M6 tracks (0.576 um) north of its VDD
tie. Sixteen pairs at a pitch of 167 tracks (10.688 um) bring the outermost
ties to about 1.1 um from the north and south edges, where M7 is fed. The
grid takes 8.7% of the M6 tracks and 21.8% of the M7 tracks. One more SRAM
and about a tenth more logic current raise the drop. Sign-off's static IR run
gave 1.86% on VDD (13.0 mV, at a ``core_clk`` tree buffer in the middle band)
and 1.81% on VSS (12.7 mV, at the parse-graph SRAM), against 2.5%, with
53.4 mW at TT in the workload (estimates, since the SRAMs have typical views
only).

**Scan.** Eight chains as in release 1.1. The 92 ``axil_clk`` flops form one,
and the core flops are shared over seven of 2,105 each.


1.2 GHz speed grade of the derivative (release 2.1)
---------------------------------------------------

400GbE at its smallest frames carries 595.2 Mpps, and at two cycles a packet
with one extension header that takes 1.19 GHz. Release 2.1 adds a third level,
``willemite_cls_d6_1200``: the derivative laid out again for ``core_clk`` at
0.833 ns and ``axil_clk`` at 1.666 ns, on the derivative's outline, ports, pin
shapes, pin order and grid, so that the chip can take either grade without a
change to its floorplan. Its build folder is build/d6_1200 and its hand-off
views carry the cell name ``willemite_cls_d6_1200``.

The port budgets stay in picoseconds (360 ps on the stream inputs, 450 ps on
``s_axis_tready``, 400 ps on the result port and 800 ps each way on
AXI4-Lite), since a neighbour's clock-to-output and wires do not shrink with
the period. The uncertainty stays 27 ps for setup and 8 ps for hold, and the
reset contract stays 100 to 200 ps after an ``axil_clk`` edge. The functional
constraints take the period from ``CORE_PERIOD`` (833 in the grade's flow and
sign-off, 909 otherwise).

**Starting netlist.** Synthesis keeps the derivative's settings and its
909 ps target, so that the grade starts from the derivative's netlist apart
from the port gates below. That netlist has 58,012 cells without the SRAMs,
and the floorplan stage printed::

  outline: cells 8964.8 um2, SRAMs 16614.4 um2, die 328.860 x 164.430 um, core 327.780 x 163.350 um, utilization 0.478

The cells are 55.6 um² fewer than the derivative's, because synthesis
restructures some logic around the changed gates, and the starting
utilization of 47.8% lies in the band of 47.5% to 48.0% that the fixed core
allows.

**Reset window at 0.833 ns.** In the derivative the assertion of
``core_rst_n`` reaches ``s_axis_tready`` through the synchronizer's clear.
The finish stage of the derivative's release build reads that path at SS in
the flow's (early) reading as follows, with the port budget counted from the
early arrival at the reference pin:

.. list-table::
   :header-rows: 1

   * - Cell on the path
     - Delay (ps)
   * - ``core_rst_n`` input and its port buffer (BUFx3, SLVT)
     - 25.1
   * - reset feed buffer at the pin (BUFx12f, SLVT)
     - 21.0
   * - clear of ``u_stream_port_reset`` stage 2 (DFFASRHQNx1, SLVT)
     - 64.5
   * - merged test bypass and port gate (OA222x2 and NOR2x1, SLVT)
     - 53.3
   * - output buffer (BUFx6f, SLVT)
     - 22.2
   * - total
     - 186.1

The path has 0.8 ps of slack at 0.909 ns. The clock arrivals at the two
reference pins do not depend on the period, so at 0.833 ns the same layout
would miss by 75.2 ps, and ``result_valid`` (201.0 ps of cells, +33.9 ps at
0.909 ns) by 42.1 ps. All five cells are SLVT already, and a shorter feed
costs removal as much as it gains. The late reading is about 53 ps better on
both ports and does not close the first.

The grade therefore sets the configuration define ``CLS_PIN_RESET_GATES``,
which ANDs both port gates with the level of ``core_rst_n`` beside the
synchronized reset. An assertion then closes the port through one gate, and
the release stays synchronous. Synthesis merges that AND into the gate cone,
so the placement stage gives each of the two ports an AND of its own on the
reset pin as its last gate (AND2x2, SLVT) and ties the reset's other inputs in
the cone that only the port reads to their value with the reset high, which
keeps the function. The assertion path is then the reset feed buffer at the
pin (BUFx12f), the AND (sized to AND2x4 by the repairs) and the output buffer
(BUFx6f), all SLVT: 68.5 ps of cells to ``s_axis_tready`` and 71.9 ps to
``result_valid`` in the grade's layout, which leaves +36.6 ps and +83.2 ps in
the early reading at SS. The path through the synchronizer's clear
still exists in the netlist but cannot change the port, since the gate is
closed by then. It is the one timing exception of the grade: setup from a
falling ``core_rst_n`` through stage 2 of each port synchronizer to its port
is not timed. The finish stage proves the reason on the layout's netlist by
constant propagation (``core_rst_n`` at 0 gives 0 on both ports), and the own
check ``reset_window`` fails without that proof. The derivative's netlist
gives X there.

The clears no longer carry an assertion to a port, so they may be slow. Removal
at the two port synchronizers depends on where the tree taps their clock, and
the ECO stage puts delay buffers in front of both stages' clears, on the
routed and extracted layout, until removal keeps the 10 ps hold margin at SS
and FF. One buffer (BUFx2, RVT) on each clear net took removal from -4.3 and +7.4 ps to
+19.5 and +32.9 ps at SS. Recovery keeps more than 380 ps.

**Clock tree.** Built for 833 ps, the tree builder delayed the whole
``core_clk`` tree by about 46 ps (mean arrival 334 ps at SS against the
derivative's 273 ps). The grade's tree is built without looking at the data
paths, which keeps the derivative's nine levels, and the repair after the tree
ends as well as with the timed tree. The mean arrivals still come out 13 to
21 ps later than the derivative's, mostly because the placement at 833 ps
spreads the registers otherwise (the integration notes give the figures).

**Scan enable.** The tree builder moves clock gates towards their registers,
and the scan enable tree is held through the repairs from the tree on, as in
the derivative. At 833 ps two of the extractor's gates ended about 90 um from
their enable buffer. The functional constraints hold ``scan_en`` at 0, so the
flow's timer saw no slow edge there, and the grade repairs the enable tree's
slews once with the enable free before the tree is held.

Release 1.2
-----------

Release 1.1 left the five-dimension level outside its reset window in two
places. The assertion of ``core_rst_n`` reached ``s_axis_tready`` 0.8 ps late
in the flow's reading, which counts the port budget from the early clock
arrival at the reference pin, and ``axil_clk`` led the mean ``core_clk``
arrival by 20.1 ps at SS in sign-off's clocks check, against the 20 ps to
which the trees are balanced. Release 1.2 is a functional ECO of release
1.1's routed layout that brings the grade's port gates on the reset pin to
this level. The chip takes it in place of release 1.1 with the same cell
name, ports, pins, outline, placement and clock tree.

**What is built.** The stages of releases 1.0 and 1.1 stay as they are and
read design.json, which sets no define, so ``make`` rebuilds both and checks
release 1.0's finished layout and release 1.1's final DEF and netlist against
their checksums. The ECO stage (flow/eco3.tcl) then reads release 1.1's
routed database. Release 1.2 has a design description of its own,
designs/willemite_cls_1_2.json, which sets ``CLS_DIMENSIONS`` to 5 and
``CLS_PIN_RESET_GATES`` to 1. Only the checks of release 1.2 read it: the
equivalence jobs, the benches on RTL and netlist, the views and sign-off.
Sign-off's ``func`` mode takes the constraints' ``PIN_RESET_GATES`` from a
variable of the configuration, which CI's early run on release 1.0's
placement sets to 0, so that no run on the netlists of releases 1.0 and 1.1
takes the exception through the synchronizers' clears.

**The patch.** No RTL file changes, and the released netlist is not
synthesized again. For each of the two ports the script finds the net into
the port's output buffer and gives it an AND with the reset as its last gate,
exactly as the grade's placement does (flow/pin_gates.tcl). The AND's second
input joins the net of the reset feed buffer (``reset_feed_0``, BUFx12f,
SLVT, at the reset pin), which already drives the synchronizers' clears. In
the cone that only the port reads, the two reset bypass inputs of the merged
gate (OA222) are tied to their value with the reset high, 0. Their four
inverters (``reset_bypass_0`` to ``reset_bypass_3``) then drive nothing and
are removed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cells
   * - Port gates on the reset pin
     - ``reset_gate_s_axis_tready`` and ``reset_gate_result_valid``
       (AND2x2, SLVT), placed in free sites beside their port's last gate
   * - Ties of the cone's bypass inputs
     - four TIELOx1 (RVT), ``reset_tie_s_axis_tready_0`` and ``_1``,
       ``reset_tie_result_valid_0`` and ``_1``
   * - Removed
     - ``reset_bypass_0`` to ``reset_bypass_3`` (INVx1, RVT)
   * - ``axil_clk`` lead
     - ``axil_clk_delay10459``, the first delay buffer at the root of the
       ``axil_clk`` tree, from BUFx2 SLVT to BUFx2 LVT

Every other cell is locked while the new cells are legalized, and only the
nets whose pins changed are routed again: the two gate nets, the reset feed
net, the two nets into the output buffers and the four tie nets. The Vt swap
keeps the buffer's footprint, pins and wires. No repair runs after the patch.
The same script patches release 1.0's synthesized netlist in the same way,
where both the gate and the ties take ``core_rst_n`` itself, and that netlist
is the one that sign-off compares the final netlist with.

**Reset window.** The assertion now reaches each port through the reset
feed buffer, the new AND and the port's output buffer. The ECO stage reads
the paths at SS and FF as follows (delays in ps, the input's own wire
included in the first row):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cell on the path
     - ``s_axis_tready`` SS
     - ``result_valid`` SS
     - ``s_axis_tready`` FF
     - ``result_valid`` FF
   * - ``core_rst_n`` input
     - 11.9
     - 11.9
     - 7.0
     - 7.0
   * - reset feed buffer (BUFx12f, SLVT)
     - 23.0
     - 23.0
     - 13.0
     - 13.0
   * - port gate (AND2x2, SLVT), with the feed's wire
     - 40.8
     - 36.4
     - 30.6
     - 26.7
   * - output buffer (BUFx6f and BUFx3, SLVT)
     - 18.8
     - 21.9
     - 10.7
     - 12.2
   * - total
     - 94.5
     - 93.2
     - 61.3
     - 58.9

In release 1.1 the same assertion took about 182 ps at SS through the clear
of the synchronizer's last stage. The path through the clear still exists
but can no longer change the port, because the gate is closed by then, and it
is release 1.2's one timing exception, as in the grade. The ECO stage proves
the reason on the layout's netlist by constant propagation (``core_rst_n``
at 0 gives 0 on both ports), and the own check ``reset_window`` fails
without that proof. The window then holds at both corners and in both
readings. The flow's figures come from the ECO stage's log (for release 1.1,
read by the same stage before the patch, without the exception), sign-off's
from its timing reports (for release 1.1, from release 1.1's release run).
All in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, SS
     - 1.1, FF
     - 1.2, SS
     - 1.2, FF
   * - to ``s_axis_tready``, flow and sign-off
     - -0.8, +55.5
     - +86.4, +121.4
     - +85.1, above +113.1
     - +138.9, +170.2
   * - to ``result_valid``, flow and sign-off
     - +50.1, +107.1
     - +138.7, +174.1
     - +136.3, +189.2
     - +191.3, +222.7
   * - removal, stream and result synchronizers, sign-off
     - +10.4, +17.2
     - +30.6, +35.9
     - +12.7, +19.6
     - +31.0, +36.4
   * - recovery, stream and result synchronizers, sign-off
     - +449.6, +447.2
     - +552.5, +550.2
     - +446.3, +444.0
     - +551.5, +549.2
   * - ``axil_clk`` lead, flow and sign-off
     - 19.6, 20.1
     - 16.6, 17.6
     - 16.7, 17.2
     - 15.7, 16.7

In sign-off's reading the worst path of ``s_axis_tready`` at SS is now the
ready register's (+113.1 ps), so the reset path has more than that there.

**The lead.** The reset's input budget counts from ``axil_clk``, so making
``axil_clk`` later also moves the reset later. With the reset gates the
early reading of ``s_axis_tready`` has 85 ps to spare, and the ECO makes the
first delay buffer of the ``axil_clk`` tree LVT again. That moves every
``axil_clk`` register 3.0 ps later at SS (1.0 ps at FF) and takes the lead
from 19.6 to 16.7 ps at SS in the flow's reading. The mean ``core_clk``
arrival moves by 0.1 ps, so the chip's tree needs no rebalancing.

**Proof of the change.** Sign-off's equivalence check compares the final
netlist with the patched synthesized netlist, and its RTL check with the RTL
at five dimensions with the define set. The scope proof (``make
scope-equiv``) shows release 1.2's final netlist equal to release 1.1's with
``core_rst_n`` held at 1 and every other input free, test and scan inputs
too, so the ECO changes nothing but the two ports while the reset is
asserted. It fails on a copy with one more gate changed. The locked
testbench, the reset benches on the RTL and on the final netlist, the scan
shift bench, coverage and mutants run at five dimensions with the define.


Release 1.3
-----------

Release 1.2's power check read 49.24 mW at TT on the bench's workload, and
34.39 mW of it was the eleven SRAMs. Nearly all of that is the internal power
of each macro's clock pin, which its Liberty view charges at both edges of
every cycle (1.345 pJ an edge) whether the chip enable is high or not. In the
workload the SRAMs are enabled in 14% (action) to 35% (parse graph and two
header-buffer SRAMs) of the cycles, so most of that power buys nothing.
Release 1.3 clocks each SRAM through a gate of its own that opens only in the
cycles that enable it. It is a new layout of the RTL on release 1.2's outline,
ports, pins, pin order and grid, and the chip takes it in place of release
1.2 under the same cell name.

**The gate.** With ``CLS_SRAM_CLOCK_GATES`` set, each SRAM wrapper clocks its
macro through ``cls_sram_clock_gate``, an ICGx8DC (LVT) whose enable is the
macro's chip enable and whose test input is ``scan_en``. For all four SRAM
kinds the chip enable is a register at the macro's pins (``enable_q`` in the
header buffer, ``graph_enable_q`` in the walker, ``memory_enable`` in each
dimension, ``action_enable`` in the rule select), so the gate's latch and the
macro see the same value at every edge. The macro samples its pins only at an
edge with the chip enable high and otherwise holds its contents and its read
data, so a gated clock changes nothing it does. In ``shift`` every SRAM is
clocked at every edge, as before. In capture the SRAMs follow their chip
enables, like every register behind a clock gate. The define defaults to 0,
and the synthesized netlists of releases 1.0 to 1.2, the derivative and the
grade stay byte for byte as they were.

The macro's clock pin is 25 fF, and its clock tables end at 227 ps of slew.
The register clock gate (an ICGx1) would give about 360 ps there at SS, so
the SRAM gate has the drive of an ICGx8DC and sits beside the macro's clock
pin, on the channel side, where the tree stage puts it. ``make
sram-clock-report`` reads the pins of the final layout on extracted wires,
one corner at a time (ps):

.. list-table::
   :header-rows: 1

   * - Figure, eleven SRAMs
     - SS
     - TT
     - FF
   * - slew at the macro's clock pin
     - 32.7 to 38.5
     - 22.0 to 27.5
     - 16.3 to 21.9
   * - gate delay, clock pin to the macro's pin
     - 33.2 to 40.4
     - 23.5 to 28.7
     - 17.9 to 22.1
   * - SRAM clock lead on the registers' mean arrival
     - 37.6 to 41.5
     - 24.3 to 34.1
     - 16.6 to 33.7

The largest slew and delay belong to the first header-buffer SRAM, whose gate
the placer left furthest from the pin.

**The clock tree.** The tree stage takes each gate's clock pin off the tree,
as release 1.0 took each macro's clock pin, and hangs it on an ungated tree
net through a BUFx12f of its own. The tree net is chosen with the gate's
delay counted (65 ps for buffer and gate at first, then as measured), so
that each macro's pin leads the registers' mean arrival by about 40 ps at SS,
and delay buffers above the buffer make up the rest. On extracted wires the
ECO stage measures each lead at the macro's pin again and trims the branch
above the gate by a delay buffer or by moving one of its buffers to another
threshold.

A new placement and tree need not end where release 1.2's did, and the chip
takes 1.3 without rebalancing its own tree. So after the tree, and again on
extracted wires, the stages trim the ``core_clk`` root to release 1.2's mean
arrival at SS as each stage read it in 1.2's build (345.9 ps after the tree,
329.2 ps on extracted wires), and the ``axil_clk`` delay chain to its lead as
before. The new tree came out 32 ps early and took two delay buffers at its
root. On extracted wires it read 341.3 ps against 329.2 before the trim and
330.4 ps after it, from a move of the trunk to SLVT. The mean arrivals at
SS, TT and FF stay within 1.0 ps of release 1.2's, and the ``axil_clk`` lead
is 16.9 ps at SS and 15.8 ps at FF (flow).

**Power.** Sign-off's power check on the workload gives, by unit (``make
power-units``, in mW, release 1.2 from run release-1.2 and release 1.3 from
run r13-signoff-d):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - header-buffer SRAMs (four)
     - 12.75
     - 4.12
   * - interval SRAMs (five)
     - 15.45
     - 3.13
   * - parse-graph SRAM
     - 3.09
     - 1.17
   * - action SRAM
     - 3.10
     - 0.56
   * - clock tree
     - 4.37
     - 4.16
   * - clock gates (register gates, and the SRAM gates in 1.3)
     - 0.02
     - 0.08
   * - registers
     - 7.82
     - 7.82
   * - other logic
     - 2.64
     - 2.61
   * - total
     - 49.24
     - 23.64

The SRAMs fall from 34.39 to 8.98 mW, and the block from 49.24 to 23.64 mW.
The saving of 25.6 mW is what the enabled shares predicted (25.57 mW, in the
run record of the release), and about twice the plan's estimate, because the
workload's window holds the table upload and the drain, in which the match
SRAMs rest.

**IR drop.** The IR run still draws every SRAM at no less than 3 mW. With
the gates most SRAMs fall far below, so sign-off's ``power.macro_mw`` adds to
each master 3 mW less its lowest instance in run r13-signoff-b, and 0.1 mW of
margin: 2.48 mW to each fakeram7_64x256 (lowest 0.625 mW, an interval SRAM),
2.55 mW to the action SRAM (0.558 mW) and 1.94 mW to the parse graph
(1.169 mW). That is 26.81 mW in all, so sign-off's ``power_mw`` reads
50.45 mW, and the target of at most 40 mW is judged on ``power_mw`` less the
allowance, a goal of the level's configuration. Every SRAM then counts 3.105
to 3.847 mW in the IR run, and the drop is 2.11% on VDD and 2.14% on VSS
against 2.5% (1.71% and 1.69% in release 1.2). The drop rose with the
allowance on the two busiest header-buffer SRAMs (3.8 mW each in the IR run)
and the new placement of the clock buffers around the parse-graph SRAM,
where both rails have their worst point.

**Proof of the change.** Sign-off's equivalence and RTL checks compare the
final netlist with release 1.3's synthesis and with the RTL at five
dimensions with the three defines, and ``make final-equiv`` proves the final
netlist equal to that RTL. ``make scope13`` proves release 1.3's RTL equal to
release 1.2's description at every output, register and SRAM pin but the
macros' clock pins, and fails on a copy with one more change. The gating
assertion (tb/sram_gating_bind.sv) is bound to the three SRAM macro modules,
which the RTL and the flat netlist both contain: at every rising
``core_clk`` edge with a macro's chip enable high its clock rises once, and
in functional mode at no other edge. It runs in the project's own runs on the
RTL and the final netlist (own checks ``sram_gating`` and
``sram_gating_final``) and fails on copies with one gate held open. A copy
with one gate held shut fails the bench itself. Sign-off's bench may not
reach inside the design, so it cannot see a gate held open, which only costs
power: sign-off's mutants leave the gate's test input stuck at 1 as a
survivor, and the own checks are the test that catches it. The
structural check ``sram_clock_gates`` holds each macro's clock net to its own
gate, the gate's enable to the chip-enable net and its test input to
``scan_en`` on the final DEF and in CI's placement.

Power and static IR at line rate (release 1.4)
----------------------------------------------

In the chip the block runs at line rate, while the workload run that sign-off
reads holds the table upload (the first 5,220 of its 8,074 ``core_clk``
cycles) and the drain as well as the traffic. From release 1.4 every level's
power and IR checks read a window of that run: the 1,000 packets over which the
bench measures throughput, after the first 198. The bench prints no time
marks, so the window is given in ns. A trace of the same workload on the RTL
(``tb/power_window_bind.sv``) gives the first beats of packets 198 and 1198,
and ``scripts/power_window.py`` turns their ``core_clk`` cycles after the
reset's release into times at the level's period and writes them into the
level's ``[power]`` table:

.. list-table::
   :header-rows: 1

   * - Level
     - Cycles
     - ``from_ns`` to ``to_ns``
   * - ``willemite_cls``
     - 5,711 to 7,711
     - 5202.662 to 7020.662
   * - ``willemite_cls_d6``
     - 6,416 to 8,416
     - 5843.507 to 7661.507
   * - ``willemite_cls_d6_1200`` (0.833 ns)
     - 6,416 to 8,416
     - 5354.941 to 7020.941

The own check ``power_window`` fails when the configuration differs from the
trace, or when the window is not in sustained traffic: a beat accepted on the
stream in fewer than 95% of its cycles, a result leaving in fewer than 45%,
or any AXI4-Lite channel valid in it. All three levels read 100% and 50%, and
no AXI4-Lite cycle. Sign-off's power check found the activity of 95% of the
pins in the window, so the window is used as it stands.

**Power.** With every SRAM at its own Liberty power, the levels draw (TT,
functional mode, in mW; the SRAMs' figures rest on their typical views and
are estimates):

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Window
     - Window, SRAMs
   * - ``willemite_cls`` (release 1.3)
     - 23.64
     - 43.97
     - 23.56
   * - release 1.2
     - 49.24
     - 55.66
     - 35.21
   * - ``willemite_cls_d6``
     - 53.4
     - 61.19
     - 38.87
   * - ``willemite_cls_d6_1200``
     - 57.5
     - 65.92
     - 41.83

Release 1.3's gates save 11.7 mW at line rate against release 1.2's rebuilt
layout in the same window, 21%. Its power goal keeps its meaning as that
saving: ``sram_own_power_mw`` (``power_mw`` less the allowance) is at most 81%
of release 1.2's ``power_mw`` in the window, 0.81 x 55.659 = 45.08 mW, and
reads 43.97 mW. Every run of the level measures release 1.2 in the window
again through a configuration of its own (``make power-release12``) and fails
if the goal no longer stands at 81% of it.

**IR drop.** The IR run draws each SRAM at 3 mW or more. The gated SRAMs of
release 1.3 are busier in the window, so ``power.macro_mw`` now adds 3.1 mW
less the lowest instance of each master in the window: 1.49 mW to each
fakeram7_64x256 (lowest 1.612 mW, an interval SRAM), 1.72 mW to the action
SRAM (1.388 mW) and 0.01 mW to the parse graph (3.094 mW). The IR run of
release 1.3 draws 59.11 mW, and the two busy header-buffer SRAMs count 5.2 mW
each. The six-dimension levels clock their SRAMs at every edge, and their
lowest SRAM counts 3.10 mW (derivative) and 3.37 mW (grade). The drops in the
window, against 2.5% on each rail:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Whole run (VDD, VSS)
   * - ``willemite_cls`` (release 1.3)
     - 2.49%
     - 2.49%
     - 2.11%, 2.14%
   * - release 1.2
     - 1.86%
     - 1.83%
     - 1.71%, 1.69%
   * - ``willemite_cls_d6``
     - 2.16%
     - 2.04%
     - 1.86%, 1.81%
   * - ``willemite_cls_d6_1200``
     - 2.02%
     - 2.05%
     - 1.82%, 1.85%

Every level passes, so every level keeps its released layout. Release 1.3's
drop is 0.63 of a point above release 1.2's in the same window, for two
reasons that the drop maps (doc/ir) and the instance lists show. Its grid
stage laid release 1.0's M6 ties, fourteen a rail and half a pitch apart, in
place of the fifteen pairs that release 1.1 put in and release 1.2 kept, so
that on one rail or the other the current from the edges runs 4 to 11 um on
M7 alone before M5 shares it. And the allowance, one figure per master,
draws the busiest header-buffer SRAM, right above the worst point, at 5.2 mW
against 3.3 mW in release 1.2. A trial layout with release 1.2's ties read
2.02% and 2.01% at the same current, so the ties account for 0.47 of a point.
The earlier note that the rise came from the allowance and the clock
buffers' placement missed the ties.

Power grid ECO (release 1.5)
----------------------------

Release 1.3 dropped 2.49% on each rail in the power window, 0.05 mV inside
the 2.5% limit, mostly because its grid stage laid release 1.0's M6 ties.
Release 1.5 of ``willemite_cls`` is a metal-only ECO of release 1.3's routed
layout that lays release 1.2's paired ties again. Its own target is at most
2.2% on each rail, a goal on sign-off's ``ir_drop_pct`` in the level's
configuration, which leaves room for what the block's figure does not see:
the SRAMs' typical-only views, an allowance that is one figure per master,
and the chip grid's drop to the feed points, which adds to the block's.

Release 1.3's settings and build now form a level of their own
(``willemite_cls_1_3``, build/r13), which every run of ``willemite_cls``
rebuilds and checks against release 1.3's checksums. The ECO reads a copy of
that final DEF and netlist in build/r15/release13, so it never writes over its
own start, and sign-off's frozen check starts from the same copy. The
level's own settings (``flow/levels/willemite_cls.tcl``) are release 1.3's
with the paired ties named (``m6_pair_tracks`` 9, ``m6_tie_pairs`` 15), so the
level's grid stage lays them, and so would any later new layout of the level.

**Ties.** The ECO takes the tie centres from the level's grid stage and
checks them: 15 a rail, each VSS tie nine M6 tracks (0.576 um) north of its
VDD tie, the first VDD tie at y = 1.744 um. Release 1.0's 14 ties a rail
and their vias are removed, and the new ties are drawn with
the same width, x span and via columns, 74 M5-M6 and 49 M6-M7 via arrays to
a tie, 1,845 a rail. The grid then takes 8.6% of the M6 tracks and 22.1% of
the M7 tracks.

**Routing.** Every signal net with a wire or via on M6 within the wide-metal
spacing of a new tie, plus 0.05 um, is routed again: 2,426 nets, 112 of them
clock nets (65 of those above the leaf level, the root net among them). The
other 986 clock nets are held. In a session read from the DEF, each held
net's wires and vias become special wiring, which the router leaves alone.
A special net loses its non-default rule, so the trunk nets' shapes are
drawn one unit wider on M4 to M7, where the rule doubles the spacing; any
width above the minimum takes the 72 nm wide spacing there, so neighbours
keep the same track distance as the rule asks (one track more on M4 and M5).
After routing, ``flow/splice_wiring.py`` puts each held net's entry from
release 1.3's DEF back into the routed DEF. The stage then compares the
finished layout with the start and fails unless all 986 held nets are
unchanged; 3,403 other nets changed (the 2,426 and the neighbours that the
router moved). The router's own count in the routing session takes the
wider stand-ins for wires and reports 987 violations, every one on a held
stand-in; its check of the finished layout finds the same two as in release
1.3, where two SRAMs' M4 rails abut.

The first attempt routed with the global router at full capacity and left
123 violations at the parse-graph SRAM's pin edge, where the guides crowded
more nets than there are tracks. With the routing stage's layer adjustment
(0.25) the route is clean. The second attempt held the trunk nets without
their rule's spacing, and the rerouted neighbours hugged them: a held trunk
net's wire capacitance rose by 20% and the registers' mean arrival by 8 ps at
SS. The wider stand-ins took that to 3.1 ps.

**Clock trims.** On extracted wires the registers still arrived 3.1 ps
later at SS (333.3 ps against 330.2 ps) and the SRAMs about 0.5 ps later, so
the leads grew to as much as 44.0 ps. The ECO moves one level of the
``core_clk`` trunk to SLVT in place (a buffer keeps its footprint, pins and wires): the first level
from the root that brings the mean within 1 ps of release 1.3's, leaving out
the buffers above any SRAM, so that the registers move and the SRAMs do not.
The root's own buffers are SLVT already. The eighth buffer level below the
clock port did it, 18 buffers (``clkbuf_5_*_0_core_clk`` and eight leaf
buffers at the same depth), and the mean came to 330.7 ps. Each SRAM's
branch may then move one threshold at a time towards a lead of 40 ps where
it is more than 1.5 ps off. Only the parse graph's lead (37.2 ps) was, and
both buffers of its branch are SLVT already, so none moved. The trim
cells are listed in the stage's ``trim_cells.txt`` and excepted by name in
the configuration's ``[frozen]`` table, which therefore keeps placement and
logic instead of the base layers, with netlist and clock tree.

.. list-table:: The ECO's own timing, release 1.3 and release 1.5 (ps)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - ``core_clk`` mean arrival, SS / TT / FF
     - 330.2 / 247.8 / 201.9
     - 330.7 / 249.0 / 203.7
   * - ``axil_clk`` mean arrival, SS / TT / FF
     - 313.4 / 232.9 / 186.1
     - 314.0 / 233.3 / 186.5
   * - SRAM clock leads at SS
     - 37.6 to 41.5
     - 37.2 to 41.3
   * - Setup WNS, SS / TT / FF
     - +29.8 / +123.3 / +144.8
     - +10.0 / +106.6 / +129.4
   * - Hold WNS, SS / TT / FF
     - +10.6 / +22.2 / +13.6
     - +16.7 / +21.7 / +6.6
   * - Shift hold, SS / FF
     - +10.6 / +13.6
     - +16.7 / +6.6
   * - ``scan_en`` tree, worst slew with the enable free
     - 293.3
     - 296.1
   * - ``axil_clk`` lead at SS / TT / FF
     - 16.9 / 14.9 / 15.8
     - 16.7 / 15.7 / 17.2

**Results.** Sign-off of the ECO's layout (run r15-eco, and the record and
release runs in runs/release-1.5.rst) reads in the power window, against the
2.5% limit and the 2.2% goal:

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.3
     - Release 1.5
     - Worst point in release 1.5
   * - VDD
     - 2.49% (17.4 mV)
     - 1.98% (13.8 mV)
     - (103.0, 85.1) um, a slew buffer east of the parse-graph SRAM
   * - VSS
     - 2.49% (17.4 mV)
     - 2.06% (14.4 mV)
     - (81.3, 84.2) um, an SRAM clock buffer west of the parse-graph SRAM,
       just south of the middle header-buffer SRAMs

The ties alone brought both rails under 2.2%, so no M5 strap was added. The
worst points stay where they were in release 1.3, just south of the
header-buffer SRAMs on either side of the parse-graph SRAM, VDD's to its
east and VSS's to its west (doc/ir). The IR run draws
59.15 mW, and 44.01 mW with each SRAM at its own power, against the goal of
45.08 mW. Setup at SS is +23.4 ps (release 1.3: +33.9 ps), from
``core_rst_n`` into the AXI4-Lite slave, and hold at FF +5.9 ps (+12.7 ps),
into a scan input of a boundary register. Every other target of release 1.3
holds (runs/2026-12-25-release-1.5-eco.rst).

Chip integration
----------------

The chip must deliver the two clocks nearly together, assert and release each
reset in a window just after an ``axil_clk`` edge, and feed the supplies at the
M7 strap ends on the north and south edges. The integration notes
(*Willemite-CLS integration notes*) give these requirements with their figures,
the pin order, the scan chains, and the hand-off views that ``make views``
writes, with how each view was made and checked and what the views do not
cover.
