Mutant survivors and the tests that answer them
===============================================

The whole sign-off run on commit 43f664a caught 23 of the 30 mutants drawn over
all modules (at least 26 needed) and all 20 control mutants::

  fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Seven of the survivors changed a table write or a read path that the bench
never checked bit by bit:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survived
     - Caught by
   * - 2
     - boundary write, byte strobe 0 stuck at 1 (dimension 0)
     - no boundary was written with a strobe clear
     - ``readback`` (strobe writes 0010 and 0001 in every dimension)
   * - 8
     - header-buffer window bit 188 stuck at 1 (byte 7 of the third word)
     - boundaries too coarse for one field bit to move the interval
     - ``fields`` (boundaries at v and v with each clear bit set)
   * - 14
     - interval staging data bit 3 stuck at 0 (dimension 0)
     - interval rows were never read back word by word
     - ``fields``, ``readback``
   * - 16
     - boundary write address bit 0 inverted (dimension 0)
     - boundaries were never all read back
     - ``fields``, ``readback``
   * - 18
     - boundary write data bit 1 stuck at 0 (dimension 4)
     - same
     - ``readback`` (values and their complements)
   * - 21
     - class word 3 bit 16 stuck at 0
     - class words were not read back after random writes
     - ``readback``
   * - 109
     - every dimension's staging write also lands in dimension 3's staging
     - staging was never interleaved across dimensions
     - ``readback`` (every ordered pair of dimensions)

Each was first put back by hand into a private copy of the RTL behind a
plusarg, which showed the existing runs missing it and one of the new runs
catching it. ``signoff run --only bench,coverage,mutants`` on commit 01738a3
then gave::

  pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught

The one survivor left was mutant 10, the core reset synchronizer's second stage
losing its asynchronous reset. The core's internal reset then takes hold one
core cycle late. The port gates have synchronizers of their own, so every ready
and valid port still falls at once, and the AXI4-Lite side still answers an
open transaction with SLVERR at its next edge. What does change at the ports is
``result_data``, which the internal reset clears at the first ``core_clk`` edge
after the assertion, and which the mutant leaves at the last result for one
more cycle. The interface description now states that ``result_data`` is 0
from that edge until the next result, and the bench's reset monitor checks it
in every run. ``signoff run --only lock,design,bench,coverage,mutants`` on the
bench of the commit after 487cd8d then gave::

  pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  10,all,caught,"test=reset_both,seed=1",rtl/cls_reset_sync.sv:13: u_core_reset.stage2_n is never reset

The RTL was not changed.

The twelve runs take about 6 s together in Verilator (``fields`` 1.4 s,
``readback`` 0.9 s).
