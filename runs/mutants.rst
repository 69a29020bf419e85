Mutants and the netlist-level simulations
=========================================

The first mutant run of the top stopped before drawing anything, because with
no mutant on, the RTL as Yosys reads it failed the ``queues`` case::

    MISMATCH case=queues segment=1 time=1253.363 ns: register read 16 of
    address 3fc5: expected 00000081 got 00000000

The plain RTL passed the same case in Verilator, so the fault had to lie
between Yosys and the simulator. The event pipeline merged a CQ map byte with
``merged_row[8*read_queue[2:0] +: 8] = read_write_byte``. Yosys writes that as
a 64-bit select of the 8-bit byte with a negative base, and Verilator returns
the byte at bit 0 whatever the base, where Icarus follows the standard. A
four-line test showed the two simulators disagree. Every CQ map write through
a netlist was lost, so gate-level runs would have failed the same way. The
merge is now written byte by byte with constant selects (commit f9b9613), which
is the same logic.

The slice's mutant bench then failed to build: a ``bind`` resolves its
parameters in the scope of ``nsrm_slice``, and the netlist of the slice no
longer imports the package. The bind now names each parameter with its package.

With both fixed, the cases were widened in three rounds, each aimed at the
survivors of the one before.

.. list-table::
   :header-rows: 1

   * - Round
     - Top draw (of 30, of 20)
     - Slice draw (of 30, of 20)
     - What the cases gained
   * - first
     - 21, 8
     - not built
     - none
   * - second
     - 29, 20
     - 25, 20
     - limits, queues and vectors on every function of every slice, ECC in
       every slice, SLBA bits 16 to 63, masked held messages, state cleared by
       a core reset
   * - third (commit 18d67bd)
     - 29, 20
     - 29, 20
     - entry 1023 from bases with each bit clear, every SQ and CQ ID on every
       local function, a free of every vector with vector 0 pending

The survivor left in both draws sticks one request bit of the slice's
round-robin function picker at 0. It changes only which of two pending
functions is served first, and the interface specification leaves the order of
messages free, so no test that the specification allows can see it.
