Willemite-CLS interface
=======================

This document gives what is seen at the ports and registers of ``willemite_cls``.
It is written to verify from: every number and rule that a testbench or a
reference model needs stands here once. The reasons behind the rules are in the
specification.

Ports
-----

Every port is on the north edge. Inputs are sampled and outputs are launched by
registers, on ``core_clk`` unless the table says ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (period 0.909 ns)
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 550 MHz, divided from ``core_clk`` by two; its rising
       edges coincide with every second rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - core
     - header bytes; byte *i* of a beat is ``s_axis_tdata[8*i+7:8*i]``
   * - ``s_axis_tkeep``
     - in
     - 64
     - core
     - byte *i* is valid when bit *i* is set
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of the packet's header bytes
   * - ``s_axis_tuser``
     - in
     - 16
     - core
     - packet tag, taken from the first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``result_data``
     - out
     - 64
     - core
     - result word
   * - ``result_valid``
     - out
     - 1
     - core
     - result word valid
   * - ``result_ready``
     - in
     - 1
     - core
     - result taken when high together with ``result_valid``
   * - ``s_axil_awaddr``
     - in
     - 16
     - axil
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - axil
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axil
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil
     - byte strobes of the write data
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - axil
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axil
     - write response: 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - axil
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - axil
     - read address (byte address, bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - axil
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axil
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axil
     - read response: 0 OKAY, 2 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - axil
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The AXI4-Lite protection signals are not implemented.

Header stream
-------------

A packet is one or more beats, the last with ``s_axis_tlast`` set. Byte 0 of the
first beat is the first byte of the IPv6 base header, and byte *i* of beat *k* is
packet byte 64\ *k* + *i*. Only the first 512 bytes are kept: beats after the
eighth are accepted and discarded.

- Bytes whose keep bit is 0 are taken as zero, in the header buffer and in the
  key.
- The received length *L* of a packet is 64 for each beat before its last kept
  beat, plus the number of keep bits set in the last beat (beats after the eighth
  do not count). Every beat but the last is expected to have all keep bits set,
  and the last to have them contiguous from byte 0; the rule above holds
  whatever the bits are.
- The tag is taken from ``s_axis_tuser`` of the first beat.
- A new packet is accepted at most every second cycle, so a one-beat packet is
  followed by at least one cycle with ``s_axis_tready`` low.
- ``s_axis_tready`` is low while ``core_rst_n`` is asserted, and low while no
  packet context is free at the start of a packet.

In steady state a packet with *b* beats and *n* extension headers costs
max(2, *b*, *n* + 1) cycles of the stream, as long as ``result_ready`` is high.

Parse tables
------------

Class table
~~~~~~~~~~~

The class table maps each next-header value (0 to 255) to a 4-bit class. Its
reset value is class 0 for every value.

Parse graph
~~~~~~~~~~~

The parse graph has 256 rows of 64 bits, addressed by {state, class}: row =
16 x state + class. It is a memory and has no reset value, so every row must be
written before traffic starts.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``next_state``
     - state of the next step
   * - 5:4
     - ``length_rule``
     - 0: no length (terminal rows); 1: (byte 1 + 1) x 8 bytes, as hop-by-hop,
       routing and destination options; 2: 8 bytes, as fragment; 3: reserved
   * - 6
     - ``terminal``
     - the header at this step is the upper-layer header
   * - 7
     - ``fragment``
     - the header is a fragment header: check its offset
   * - 8
     - ``extract0_enable``
     - take field 0
   * - 11:9
     - ``extract0_dimension``
     - key dimension that field 0 is written to
   * - 13:12
     - ``extract0_halfword``
     - field 0 is window bytes 2h and 2h + 1
   * - 14
     - ``extract1_enable``
     - take field 1
   * - 17:15
     - ``extract1_dimension``
     - key dimension that field 1 is written to
   * - 19:18
     - ``extract1_halfword``
     - field 1 is window bytes 2h and 2h + 1
   * - 20
     - ``valid``
     - the row is in use
   * - 63:21
     -
     - stored and read back, not used

A field is a 16-bit value with the lower-numbered byte in bits 15:8. A field
whose dimension is DIMENSIONS or more is dropped. When both fields name the
same dimension, field 1 is written.

Walk
~~~~

Each packet is walked from the upper end of its base header. The first step has
state 0, offset 40 and the class of base-header byte 6 (the next-header field).
A step at offset *o* reads the 8-byte window at *o* (bytes *o* to *o* + 7) and
the parse-graph row of its state and class. Byte 0 of the window is the next
header and byte 1 the header length. The step is taken once the beat holding the
window has been received, or the packet has ended.

The bytes used by a step are byte 0 and byte 1 on a non-terminal row, bytes 2
and 3 when ``fragment`` is set, and bytes 2h and 2h + 1 of each enabled field. A
terminal row without fields uses no bytes. The step's outcome is the first of
these that applies:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Outcome
   * - 1
     - the row's ``valid`` is 0, or a non-terminal row has length rule 0 or 3
     - end, reason 5 (unknown header), no fields taken
   * - 2
     - *L* < 40, or the step uses a byte at or past *L* (*o* + highest byte
       used >= *L*)
     - end, reason 2 (truncated), no fields taken
   * - 3
     - ``terminal`` is 1
     - fields taken, end, reason 0 (complete)
   * - 4
     - ``fragment`` is 1 and the fragment offset (bytes 2 and 3, bits 15:3) is
       not 0
     - fields taken, end, reason 1 (non-first fragment)
   * - 5
     - the next offset *o* + length is 512 or more
     - fields taken, end, reason 3 (chain past 512 bytes)
   * - 6
     - this is step number ``STEP_LIMIT`` of the walk (steps count from 1)
     - fields taken, end, reason 4 (step limit)
   * - 7
     - otherwise
     - fields taken; the next step has state ``next_state``, offset *o* +
       length and the class of window byte 0

Key
~~~

The key has DIMENSIONS 16-bit fields. When a packet's first beat is accepted,
each dimension *d* is loaded from ``DIM_CFG[d]``: the base-header halfword that
``base_halfword`` selects (bytes 2s and 2s + 1) when ``base_enable`` is 1, else
``absent_value``. Fields taken by steps then overwrite dimensions, later steps
over earlier ones. No value of an earlier packet survives in a key.

Match
~~~~~

Dimension *d* has 63 boundary registers. Its interval index is the number of
boundary registers whose value is at most key field *d* (0 to 63), whatever
their order. Row *index* of the dimension's interval memory is a 256-bit rule
vector, bit *r* for rule *r*. The vectors of all dimensions are ANDed. When the
result has a set bit, the lowest set bit is the winning rule, ``hit`` is 1 and
the action is entry *rule* of the action memory. When no bit is set, ``hit`` and
the rule field are 0 and the action is ``DEFAULT_ACTION``.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag of the packet
   * - 23:16
     - winning rule (0 when ``hit`` is 0)
   * - 24
     - ``hit``
   * - 27:25
     - end reason: 0 complete, 1 non-first fragment, 2 truncated, 3 chain past
       512 bytes, 4 step limit, 5 unknown header
   * - 31:28
     - 0
   * - 63:32
     - action

Every accepted packet gives exactly one result, unless a core reset clears it
first. Results can leave in another order than the packets arrived. The tag is
carried unchanged and need not be unique. ``result_data`` holds while
``result_valid`` is high and ``result_ready`` is low.

Latency
~~~~~~~

A walker step takes five cycles from the choice of a context to its write-back,
and the next step of the same context can be chosen in the cycle after. When a
walk ends, the key enters the issue register at the write-back, and the result
is at the port no more than eight cycles later while ``result_ready`` is high
and no table access holds key issue.

Register map
------------

Addresses are byte addresses; every register is 32 bits wide. Strobes apply
byte by byte to registers and to staging words. A write to an address that
commits a memory row or entry (``PG_HI``, interval word 7, ``ACTION``) needs all
four strobes: with any strobe clear it gets SLVERR and changes nothing. A write
to a read-only register (``ID``, ``PACKET_COUNT``, ``RESULT_COUNT``) answers
OKAY and changes nothing. Reads of write-only fields return 0, and bits that
the table does not list read as 0. An address that is not listed answers SLVERR,
with read data 0. d is the dimension (0 to DIMENSIONS - 1); addresses of higher
dimensions answer SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5743_0100 + DIMENSIONS
     - block identifier, version and DIMENSIONS in bits 7:0
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x0000_000C
     - 3:0 ``STEP_LIMIT`` (0 counts as 16)
   * - 0x0008
     - ``DEFAULT_ACTION``
     - RW
     - 0
     - action of a packet that hits no rule
   * - 0x0010
     - ``PACKET_COUNT``
     - RO
     - 0
     - packets whose first beat has been accepted, modulo 2\ :sup:`32`
   * - 0x0014
     - ``RESULT_COUNT``
     - RO
     - 0
     - results taken at the port, modulo 2\ :sup:`32`
   * - 0x0800 + 4w (w = 0 to 31)
     - ``CLASS[w]``
     - RW
     - 0
     - class of next-header value 8w + j in bits 4j+3:4j (j = 0 to 7)
   * - 0x1000 + 8r (r = 0 to 255)
     - ``PG_LO[r]``
     - RW
     - none
     - write: bits 31:0 of the parse-graph staging register; read: bits 31:0
       of row r
   * - 0x1004 + 8r
     - ``PG_HI[r]``
     - RW
     - none
     - write: row r = {wdata, staging bits 31:0}; read: bits 63:32 of row r
   * - 0x1800 + 4r (r = 0 to 255)
     - ``ACTION[r]``
     - RW
     - none
     - action of rule r
   * - 0x2000 + 0x100d + 4i (i = 0 to 62)
     - ``BOUNDARY[d][i]``
     - RW
     - 0
     - 15:0 boundary value
   * - 0x20FC + 0x100d
     - ``DIM_CFG[d]``
     - RW
     - 0
     - 4:0 ``base_halfword`` (0 to 19; 20 to 31 give the value 0),
       5 ``base_enable``, 31:16 ``absent_value``
   * - 0x4000 + 0x800d + 0x20x + 4w (x = 0 to 63, w = 0 to 7)
     - ``INTERVAL[d][x][w]``
     - RW
     - none
     - bits 32w+31:32w of row x; a write of w = 0 to 6 goes to the
       dimension's staging word w; a write of w = 7 writes row x = {wdata,
       staging words 6 to 0}; a read returns the memory's word

The staging registers are shared by all rows of their memory, so a row is
written by its staging writes followed by its committing write, with no other
write to that memory in between.

Table access and traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The slave handles one transaction at a time. It takes AW and W together, in one
cycle, once both are valid. When a read and a write are both waiting, the write
goes first. Each access is carried out in the core domain and completes while
traffic runs:

.. list-table::
   :header-rows: 1

   * - Access
     - Meets
     - Outcome
   * - class table, ``DIM_CFG``, ``CONTROL``, ``DEFAULT_ACTION``
     - walks and keys in flight
     - takes effect in one cycle; a packet in flight sees the old or the new
       value (order free)
   * - parse-graph row
     - a walker step
     - the walker gives up one step slot for the access; steps before it read
       the old row and steps after it the new one
   * - boundary, interval row, action entry
     - keys in the match pipeline
     - key issue is held for one cycle and the access travels down the match
       pipeline in that slot, so each key sees either the old tables or the new
       ones in every dimension and the action memory
   * - two writes to one staging register
     - each other
     - applied in the order that the writes were accepted

A packet whose first beat is accepted after ``s_axil_bvalid`` of a write rises
sees the new value in every table.

Clocks and resets
-----------------

The two clocks are synchronous. An ``axil_clk`` register toggles every AXI4-Lite
cycle; the core samples it and, from its value one core cycle earlier, marks the
core cycle that ends on an ``axil_clk`` edge. A request from the AXI4-Lite side
is taken once, in that cycle, and a response to it is held across that edge.

The chip must deliver the two clocks to the block's ports with at most 20 ps
between their rising edges that coincide.

Each reset is asserted and released by the chip's reset controller just after a
rising ``axil_clk`` edge (100 to 200 ps after it at the port), and is held low
for at least four ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the stream input, every packet context, the walker, the match
       pipeline, the result buffer, the counters and the register tables
       (class table, boundaries, ``DIM_CFG``, ``CONTROL``, ``DEFAULT_ACTION``).
       The memories and their staging registers keep their contents.
       Packets in flight give no result.
       ``s_axis_tready``, ``result_valid`` and the AXI4-Lite ready outputs are
       low from the assertion on, and ``result_data`` is 0 from the first
       ``core_clk`` edge after it until the next result. A transaction that
       the slave accepted before gets SLVERR. A parse-graph, interval or
       action write that the reset meets in flight may or may not reach the
       memory (the outcome is free). After the release, ``s_axis_tready``
       rises at the third ``core_clk`` edge, and the first beat accepted is
       taken as the first beat of a packet.
   * - ``axil_rst_n``
     - Clears the AXI4-Lite slave. A response from the core to a transaction
       that the reset cleared is dropped; the core completes or drops the
       access. The AXI4-Lite valid and ready outputs are low from the assertion
       on, and the data and response outputs from the first ``axil_clk`` edge
       after it. Traffic continues.

A falling ``core_rst_n`` closes ``s_axis_tready`` and ``result_valid``
without waiting for a clock edge. Where the port gates also take the level of
``core_rst_n`` (configuration define ``CLS_PIN_RESET_GATES``, set in release
1.2 of ``willemite_cls`` and in the derivative's 1.2 GHz grade), each of the
two falls through one AND gate and the port's output buffer after the pin.
Elsewhere (releases 1.0, 1.1 and 2.0) it falls through the clear of the last
stage of the port's reset synchronizer. Either way, both ports are low no
later than their output budgets before the first rising ``core_clk`` edge
after the assertion: 450 ps before it for ``s_axis_tready`` and 400 ps for
``result_valid``, with the reset asserted up to 200 ps after the ``axil_clk``
edge. The laid-out delays from the pin are:

.. list-table::
   :header-rows: 1

   * - Release
     - Path
     - Cells from ``core_rst_n`` to the port at SS
   * - 1.2 (``willemite_cls``)
     - reset feed buffer, AND gate, output buffer
     - 82.6 ps (``s_axis_tready``), 81.3 ps (``result_valid``)
   * - 2.1 (``willemite_cls_d6_1200``)
     - reset feed buffer, AND gate, output buffer
     - 68.5 ps, 71.9 ps
   * - 1.0, 1.1 and 2.0
     - reset feed buffer, synchronizer clear, merged port gate, output buffer
     - about 160 ps (182 ps with the input in release 1.1)

The ports stay low while the reset is asserted and until the synchronizer
releases them, so the gate on the pin changes only how soon they fall.

No AXI4-Lite ready output is high before the third ``axil_clk`` edge after the
release of the later reset. A request that is valid from the first ``axil_clk``
edge after that release is taken at the fourth edge, or at the fourth or fifth
when ``core_rst_n`` is released alone or after ``axil_rst_n``.
