Eureka-NSRM plan
================

The manager sits between the NVMe front-end and the flash back end of a
multi-tenant SSD controller. It is built as eight identical hardened slices
(``nsrm_slice``, instances ``u_slice0`` to ``u_slice7``) of 16 functions each, and
a top (``nsrm_top``) that holds the shared logic. Slice ``s`` serves functions
16s to 16s+15. What the ports and registers do is given in the interface
specification. This document gives how it is built: the pipeline, the split
between the levels, the floorplan, the clock and the power grid.

Levels, clocks, modes and resets
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``nsrm_top``
     - about 14,000 own cells, no SRAMs
   * - Partition
     - ``nsrm_slice``
     - about 24,000 cells and 6 SRAMs, no parameter override
   * - Clocks
     - ``core_clk`` 1.0 ns, ``reg_clk`` 4.0 ns
     - asynchronous to each other
   * - Modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` runs every clock
       at 10 ns with ``scan_mode`` = 1 and ``scan_en`` free with a port budget
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - active low, asserted asynchronously, released through a reset
       synchronizer at the top

The MSI-X vector count per function is the package parameter ``NSRM_VECTORS``.
It changes only the number of mask and pending bits and the width of the
scanner, never the throughput.

Command pipeline
----------------

Commands flow through a fixed-latency pipeline that never stalls. The top
issues a command only when the completion buffer has a free entry, so
back-pressure on ``cmd_out_ready`` is absorbed by credits and not by a stall
wire across the die.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 1
     - skid buffer output
     - top
   * - 2
     - dispatch station, one for each slice position
     - top
   * - 3
     - slice input register
     - slice
   * - 4
     - attach table read
     - slice
   * - 5
     - attach checks and extent index
     - slice
   * - 6
     - extent bank read, two banks
     - slice
   * - 7
     - SEC-DED decode and correct
     - slice
   * - 8
     - result register
     - slice
   * - 9
     - return station
     - top
   * - 10
     - 8:1 merge into the completion buffer
     - top
   * - 11
     - ``cmd_out`` register
     - top

Eleven cycles leave three of the 14 for stages that placed timing may ask for.
The completion buffer has 16 entries. An entry is allocated at dispatch and
holds what the slice does not need (tag, function, opcode, NLB, SQ ID, the low
16 SLBA bits and the split flag), so the slice interface carries only what
translation needs. The slice result is written into the entry allocated for
it, which is always the oldest entry still waiting for a result, because the
latency is fixed.

Register accesses to the attach table and the extent banks ride the same
pipeline as tokens. A token takes a completion buffer entry like a command.
At dispatch it waits for the commands that the skid buffer holds when it
arrives, at most two, because they were accepted before its register request,
and then goes ahead of the commands behind them. In a full-rate stream it
therefore takes the place of one command. Its answer (the read data) is
returned to the register port when the entry reaches the head of the buffer,
in the cycle in which the ``cmd_out`` register frees after the transfer ahead
of it. The output register then stays empty for that one cycle, so a table
access costs one slot at the input and one at the output. That gives the rule
of the interface specification that a table access is acknowledged only after
every earlier command has left. The ECC encoder for extent writes sits at the
top, so a token carries a whole codeword.

Partition interface
-------------------

Every slice input goes straight to a flop, and every output comes straight from
one. The field layouts are the packed structures of ``nsrm_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Rule
   * - ``core_clk``
     - in
     - 1
     - clock pin, middle of the north edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top flop
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four chains
   * - ``init_done``
     - out
     - 1
     - high once the memory sweep after reset has finished
   * - ``dsp_valid``, ``dsp_data``
     - in
     - 1, 48
     - a command (``dsp_command_t``) or a table token (``dsp_token_t``), kind
       in bits [1:0], any cycle
   * - ``res_valid``, ``res_data``
     - out
     - 1, 59
     - ``result_t``, exactly ``SLICE_LATENCY`` (5) cycles after the slice took
       ``dsp_valid``
   * - ``qm_valid``, ``qm_data``
     - in
     - 1, 64
     - ``qm_request_t``, a one-cycle pulse, one request at a time
   * - ``qm_done``, ``qm_rsp``
     - out
     - 1, 44
     - ``qm_response_t``, a one-cycle pulse some cycles after the request
   * - ``ev_valid``, ``ev_data``
     - in
     - 1, 21
     - ``slice_event_t``, any cycle, except that the cycle after a map write
       carries no event
   * - ``ev_rsp_valid``, ``ev_rsp_data``
     - out
     - 1, 8
     - the map byte of a map read, exactly ``EVENT_RESPONSE_LATENCY`` (3)
       cycles after the slice took the event
   * - ``irq_valid``, ``irq_data``
     - out
     - 1, 10
     - ``irq_message_t``, one message, uses one credit
   * - ``irq_confirm``
     - out
     - 1
     - one pulse for each mask-set event, once the mask bit is set
   * - ``irq_credit``
     - in
     - 1
     - returns one credit
   * - ``irq_cancel_valid``, ``irq_cancel_data``
     - in
     - 1, 10
     - a message withdrawn by the top: the slice sets its pending bit again

Slice latency is counted from the edge that loads the slice input register
to the edge that loads the result register, so a command sampled at edge
``k`` is at the slice's ``res_valid`` after edge ``k + 5``.

The command word holds the local function, a flag for function 128 or above,
the namespace index (NSID - 1) with a flag for NSID 0 or above 16, the write
flag, the first extent saturated to 2,047, the split flag, and the SQ ID with a
flag for 64 or above. The top computes all of these from the 160-bit command
at dispatch. The token word holds the table (attach, extent, raw extent), the
row or index, and up to 34 bits of write data. Attach write tokens reach the
slice only after the top has checked base plus size.

The result word holds a token flag, the status, a correction flag for each
lookup and the two physical extents. For a token the read data uses the
physical extent fields, low bits first: an attach entry in bits [22:0], an
extent read as in the register map (data after correction in [26:0], corrected
in [30], uncorrectable in [31]), and a raw read as the whole 34-bit codeword.

Queue manager
~~~~~~~~~~~~~

The top serves one queue request at a time. It checks the function and the
operation, computes the pool verdict (``pool_ok``) and forwards the request. The
slice checks the queue ID's valid bit, the function's limit and counts, applies
the change and answers with ``qm_done``. The top then updates the pool counts
and, for a CQ create or delete, writes the map entry through the event stream
before it raises ``q_resp_valid``. Register accesses to the per-function
registers (limits, counts, valid, mask and pending bits) use the same channel
with the operations ``QOP_REG_READ`` and ``QOP_REG_WRITE`` and the register
number in ``register_select``.

Event pipeline and CQ map
~~~~~~~~~~~~~~~~~~~~~~~~~

The CQ-to-vector map (128x64, row = local function and CQ ID [5:3], one byte
for each CQ holding enable and vector) has one port and no write mask. The
slice's event pipeline is its only user. The top merges CQ create and delete
writes and register accesses to the map into the event stream, holding
``evt_ready`` low for their slots. A map write is a read-modify-write: its read
uses the write's own slot and its write uses the empty slot after it, so a
later access to the same row sees the new byte.

A completion reaches the pending bits from the byte stage, two cycles after
the pipeline's input register. Mask-clear events travel the same two stages,
so a clear never reaches the mask bits ahead of a completion accepted before
it. Mask-set events act from the input register, because a mask-set must stop
messages from the next cycle on, and a mask-set of the same function and
vector drops a clear that is still in one of the two stages.

Interrupts
~~~~~~~~~~

Each slice holds a mask and a pending bit for each of 16 x ``NSRM_VECTORS``
vectors (masks set at reset) and a round-robin scanner that picks one pending
and unmasked vector. The picked vector's pending bit is cleared and the message
waits in the slice's output register until a credit is free. A message still
waiting there when its mask bit is set is put back as pending. Each slice
starts with ``SLICE_IRQ_CREDITS`` (2) credits, and the top keeps two message
slots for each slice. The top's arbiter serves the eight slices' slots round
robin into the ``vec`` output register and returns a credit for every message
that leaves a slot. A slot taken into the output register is freed, and its
credit sent, in the cycle after. The output stage registers whether it loaded
and which slice it granted, and the slots and the round-robin mask read those
two registers in the next cycle. So ``vec_ready`` steers only the output stage
itself (``vec_valid``, the message, slice and count fields and the load flag),
which placement keeps by the ``vec`` pins. The slots sit among the slices'
links, about 220 um from those pins, and the 550 ps port budget leaves no room
for that wire between ``vec_ready`` and the slot logic.

The top keeps up to four mask-set events that their slice has not yet
confirmed. A message that reaches a slot while a matching mask-set is tracked,
or that sits in a slot when a matching mask-set is accepted, is withdrawn and
returned to its slice by ``irq_cancel``. The slice sends ``irq_confirm`` after
the mask bit is set and never ahead of a message chosen while the mask was
still clear, so every message that could have escaped the mask reaches the top
while the mask-set is still tracked. When four are tracked, ``evt_ready`` is low.

Initialization
~~~~~~~~~~~~~~

After reset each slice writes the all-zero codeword (valid = 0) to every row of
its six memories, which takes 256 cycles, and then raises ``init_done``. The top
accepts nothing on any port until all eight slices are done.

Clock gating and reset
----------------------

Clock gates are explicit ``ICGx2_ASAP7_75t_L`` cells behind the wrapper
``nsrm_clock_gate``, with the test enable driven by ``scan_en``. The wrapper also
opens the gate while its domain's reset is asserted, because the synchronous
reset needs clock edges at every gated register. Every flop has a synchronous
reset where it needs one, because no ASAP7 scan flop has an asynchronous reset.
The only asynchronous flops are the two stages of each reset synchronizer.

The top has three reset synchronizers (``nsrm_reset_sync``): ``rst_n`` in
``core_clk``, ``reg_rst_n`` in ``reg_clk``, and ``rst_n`` again in ``reg_clk``
for the register port. The stages ``stage1`` and ``stage2`` of each are cleared
by the pin and released after two edges. Two plain flops follow them
(``timed_first`` and ``timed_second``), and only their output drives synchronous
resets and clock-gate enables. Without them, an assertion that falls just
before an edge would reach some of a register's reset logic or a gate's latch
in that edge and the rest one edge later, so the domain could see half a reset
request. ``timed_first`` may go metastable on such an assertion, and
``timed_second`` gives it a cycle to settle before the reset fans out. The
timed flops are ordinary scan flops. In ``scan_mode`` the wrapper passes the
pin straight to its outputs, so the tester drives every reset directly.

The timed copy also masks the valid and ready outputs of the ports, so they
change only on an edge of their own clock. They close at the second edge after
the pin falls (the third if ``timed_first`` settles late), at least one edge
before the registers behind the ports are reset. A command, request or event
that a port takes before that is dropped by the reset, and an output transfer
in those cycles is complete. In ``core_clk`` the timed copy is registered once
more, in one register for the top's registers and all eight slices, and the
slice registers its ``rst_n`` again, so an assertion is in every register by
the fifth edge after the pin falls (the sixth if ``timed_first`` settles
late), and a release by the seventh (the eighth) after the pin rises. In
``reg_clk`` the register port takes the timed copy directly, so its registers
are in reset by the third edge (the fourth).

The RTL writes that register as nine equal copies (``top_rst_n`` and one in
``g_slice_reset`` for each slice). The synthesis script does not mark them
keep, and Yosys merges them into one scan flop,
``g_slice_reset[0].reset_copy``, which stands in the strip beside the
``core_clk`` synchronizer. It drives 424 inputs of the top's own cells and the
eight slice pins through 40 buffers and one inverter. The merge removes no
register stage, so the edge counts above still hold. In flat timing of the
release 1.0 layouts (``scripts/flat_timing.tcl`` sessions in ``func`` at SS
and FF), its worst setup slack is +62.9 ps at SS and +328.8 ps at FF, and its
worst hold slack is +33.1 ps at SS and +17.7 ps at FF. The paths into the
slices' own reset flops have at least +89.7 ps of setup slack (``u_slice3`` at
SS) and +218.9 ps of hold slack (``u_slice5`` at FF).

The register port's two directions are the only state that one domain reads
while the other is in reset. The request fields of the ``reg_clk`` side and the
answer of the ``core_clk`` side are therefore loaded only when they change
hands, and their gates do not open for reset. The ``core_clk`` side may still
capture the fields after a ``reg_rst_n`` has lowered the request level, and
the ``reg_clk`` side may still take the answer in the first three ``reg_clk``
cycles of an ``rst_n``, before its own copy of that reset arrives. The minimum
reset lengths in the interface specification follow from these figures.

Test
----

Every flop is a scan flop (SDFH) except the reset synchronizers' own flops.
Chains hold at most 1,500 flops and never end on a synchronizer's first stage.
Each slice has four chains, which start and end at its scan ports on its
north edge. The top has four
``core_clk`` chains and one ``reg_clk`` chain of its own, so the top has 37
``scan_in`` and ``scan_out`` ports: 0 to 3 for the top's ``core_clk`` chains, 4 for
its ``reg_clk`` chain, and ``5 + 4s + k`` for chain ``k`` of slice ``s``.

The chains of both levels are stitched by location after global placement,
which keeps the scan nets in placement, and again once the level's clock tree
is built (``flow/scan_restitch.tcl``). A chain stitched by location joins
registers on leaves of different arrival, whose skew then counts in full
against hold at FF. In release 1.0 that cost the top 5,655 hold cells on
scan hops, three quarters of its hold area, and each slice 2,766 of its
3,293. The top's chains have been stitched on its tree since release 1.1, and
the slice's since release 1.2. The second stitch cuts each
clock's registers into bands by x, one a chain, with equal register counts
(the four ``core_clk`` chains within one register of each other; the
``reg_clk`` chain holds its 97 registers alone, since balancing it against the
others would mix clocks). In a band the chain takes the registers of one
leaf net in a row, and the leaves in falling order of their mean clock
arrival at FF, so that a hop launches no earlier than it captures and the
skew adds to its hold margin. Leaves within 6 ps of the latest one left count
as equal. Of those, the one that shares the most of the tree with the last
leaf comes next, because the derates count in full on the clock path that
two registers do not share, and the nearest of equals after that. A strict
order would cross the band for every hop between leaves, and the window
costs a hop at most 6 ps of skew. At the top the ``scan_out`` gates move
beside the new last registers. In the slice each chain's last register drives
the output buffer of its ``scan_out`` pin, which stays beside the pin.

A hop whose hold slack is still below -30 ps at SS or FF after that, with
the shared clock path credited, gets a lockup latch in place of about three
delay cells: a ``DLLx1`` clocked from the launch register's leaf net, open
while the clock is low. The capture register then sees the new bit half a
cycle after the launch edge. A latch adds no shift edge and does not invert,
so the shift depth of a chain is its register count, and the chain report
gives each chain's clock, register count and lockups.

A slice's chains begin and end at its own edge, up to the die's width from the
west-edge scan ports, and the wire across the die does not fit the 450 ps
budget that ``func`` gives every port (the clocked top missed it by about
260 ps on ``scan_out`` and the placed top by 20 ps on ``scan_in``). The top
therefore passes ports 5 to 36 to and from the slices only while ``scan_en`` is
1 (an AND gate each way), so ``func``, which holds ``scan_en`` at 0, times no
path through them and ``shift`` times them at 10 ns. The top's own chains
end wherever stitching by location ends their bands, which for chain 3 is the
``vec`` output stage in the north-east corner, so the flow puts the same AND
gate between each of their last flops and ``scan_out`` 0 to 4
(``flow/nsrm_top/scan_gate.py``, right after stitching). Every ``scan_out`` is
therefore 0 while ``scan_en`` is 0. The bench assertions ``SCAN_OUT_QUIET``
and ``LINK_SCAN_IN_QUIET`` hold the rule while the bench toggles ``scan_in``,
and the flow's own mode, which leaves ``scan_en`` free, gives these ports
(the ``reg_clk`` chain's ``scan_out`` 4 apart, which keeps its own 4 ns) the
same ten cycles.

The flow's mode also gives every path from ``scan_en`` ten cycles of its
capturing clock (a multicycle of 10 for setup and 9 for hold at that clock),
which holds only under one rule for ``scan_en``. In ``func`` it is 0. It
changes only while ``scan_mode`` is 1, and only at least ten ``core_clk``
periods (10 ns) before the next rising clock edge that must see the new value.
A tester meets this by changing ``scan_en`` just after a rising edge of the
10 ns shift clock. Our benches take every rising edge of ``core_clk`` and
``reg_clk`` as one that must see the value, so they allow no edge in the 10 ns
after a change. The testbench checks the rule in every run with the assertions
``SCAN_EN_FUNC``, ``SCAN_EN_MODE`` and ``SCAN_EN_SETTLE``, and the scan shift
simulation checks the same rule on the netlists (``scan_shift_scan_en``),
where ``scan_en`` rises 10 ns before the first shift edge.

Size
----

The first synthesis, with ``NSRM_VECTORS`` = 32, gave 23,904 cells in a slice
and 14,313 in the top, buffers and ties aside, so eight slices and the top come
to 205,545 cells against the planned 206,000. One vector more or less moves a
slice by about 240 cells at the synthesis sweep's slope (16 mask and 16
pending flops with their logic), so 31 would give about 203,600 and 33 about
207,500, and 32 stays. The slice holds 4,554 flops and the top 4,897, of which
about 2,250 are in the completion buffer.

Floorplan
---------

The subsystem is two rows of four slices under a strip of top logic along the
north edge. Every slice is placed R0 with its pins and clock pin on its north
edge. ``u_slice0`` to ``u_slice3`` form the near row, which faces the strip,
and ``u_slice4`` to ``u_slice7`` the far row along the south edge.

The slice holds 2,564 um2 of SRAM. On the first outline, a die of 108 um by
128 um, the routed slice had 4,257 um2 of standard cells (taps, tree, hold and
repair buffers included), so with the SRAMs 6,820 um2 filled 51.2% of the
core, and releases 1.0 and 1.1 used a die of 106 um by 126 um, which that
slice filled to 53.07%. The floorplan check holds the routed slice to 52.5 to
53.5%, counting cells, taps and SRAMs but no filler. At placement the slice
is about 50% full, and the tree, the hold buffers and the last repair add the
rest.

Release 1.2 stitches the slice's chains on its tree and repairs its hold with
delay cells, which took 224 um2 out of the routed slice, so its outline was
derived again. A first build of the new flow on the old outline
(``runs/slice_1_2_measure.rst``) gave 6,537.78 um2 of cells and SRAMs and
53.63 um2 of taps, 0.417% of the core, a share that stays with the core's
area. At 1.6:1, with 12 um channels and the margins of release 1.1 (12 um at
the sides, 6 um in the south), the strip of top logic above the near row is
19.5 + 2.5w - 2h um for a slice die of w by h, so it keeps its 32.5 um only
while h <= 1.25w - 6.5, and the top's locked area needs w <= 106 um. A
square slice would be the smallest die but would make the subsystem about
515 um wide, so the width comes first. ``scripts/slice_outline.py`` takes,
for each width on the site grid (0.054 um), the smallest height on the row
grid (0.27 um) at which those cells fill at most 53% of the core, and stops
at the first width whose height keeps the strip:

.. list-table::
   :header-rows: 1

   * - Die width (um)
     - Height that fills 53% (um)
     - Core (um)
     - Fill
     - Strip (um)
   * - 104.274
     - 123.93
     - 102.222 x 121.77
     - 52.94%
     - 32.32
   * - 104.328
     - 123.93
     - 102.276 x 121.77
     - 52.91%
     - 32.46
   * - 104.382
     - 123.93
     - 102.330 x 121.77
     - 52.88%
     - 32.60

The slice die is therefore 104.382 um by 123.93 um (12,936 um2, aspect
1.19), its core 102.33 um by 121.77 um (12,461 um2), 1 um inside the die on
the site and row grid. The SRAMs keep their places against the core's edges,
and the pins keep their order on the north edge at a pitch of 0.35 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Slice die
     - 106 um x 126 um = 13,356 um2
     - 104.382 um x 123.93 um = 12,936 um2
   * - Slice core
     - 103.95 um x 123.66 um = 12,854 um2
     - 102.33 um x 121.77 um = 12,461 um2
   * - SRAMs
     - 2,564 um2
     - 2,564 um2
   * - Cells, taps and buffers as routed
     - 4,257 um2
     - about 4,027 um2
   * - Utilization as routed
     - 53.07%
     - about 52.9%

The outline of the subsystem follows from the slices:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Width
     - 12 + 4 x 106 + 3 x 12 + 12 = 484 um
     - 12 + 4 x 104.382 + 3 x 12 + 12 = 477.528 um
   * - Height at 1.6:1
     - 302.5 um
     - 298.455 um
   * - Rows and channels
     - 6 + 2 x 126 + 12 = 270 um
     - 6 + 2 x 123.93 + 12 = 265.86 um
   * - North strip
     - 32.5 um
     - 32.595 um
   * - Die
     - 146,410 um2
     - 142,520 um2
   * - Free area (die less slices)
     - 39,562 um2
     - 39,032 um2

The top's own cells fill under 10% of its free area, so the 1.3% that the
free area loses raises the top's density by as much, and the top's placed
density and global-route overflow are compared with release 1.1's in its run
record.

Top cells are placed only in the strip, the channels and the margins. The
far-row buses run down the channel beside their column, with their stations in
the strip, and may use M7 over the near row.

The top's north pins are in the front-end's order, which the interface
specification gives. The clock pin stands in the middle of the edge, between
the command ports and the queue ports. The floorplan spreads the pins on each
side of it on their own, from 2 um inside the corner to 1 um from the clock, so
the two halves have different pitches:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Pitch
     - x on the 477.528 um die of release 1.2
   * - ``cmd_in``, ``cmd_out``
     - 162 + 146
     - 235.76 / 308 = 0.77 um
     - 2.4 to 237.4 um
   * - ``core_clk``
     - 1
     -
     - 238.8 um
   * - ``q_req``, ``q_resp``, ``evt``, ``vec``
     - 50 + 18 + 34 + 26
     - 235.76 / 128 = 1.84 um
     - 240.7 to 474.6 um
   * - ``vec`` alone
     - 26
     - 1.84 um
     - 428.6 to 474.6 um

On the 484 um die of releases 1.0 and 1.1 the pitches were 0.78 and
1.87 um, with the clock at 242.0 um.

The ``vec`` port is thus at the east end, about 175 um east of the arbiter's
slots among the slices' links, and ``vec_ready`` has only 1,000 - 550 - 30 =
420 ps of its cycle left. The floorplan therefore holds the arbiter's output
stage in a region under the ``vec`` pins: 20 rows deep from the top row, and
4 um wider than the pins on each side. The output stage is found by query as
the registers that ``vec_ready`` reaches through logic alone, 23 of them in
the synthesized netlist (``vec_valid``, the load flag and the 21 registered
bits of ``vec_data``), with the 49 cells of that logic. The slots and the
round-robin mask reach the output stage, and the load flag reaches the slots,
in a full cycle. Placement keeps every other cell out of the region, even the
port buffers, so it is no larger than the stage needs (13 um2 of cells in
288 um2).

A probe of the top on the previous slice views (the 492 um outline, estimated
parasitics) gave these worst slacks at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - Placement
     - Tree and repair
     - Global route
   * - From ``vec_ready``
     - 191 ps
     - 97 ps
     - 107 ps
   * - Into the output stage, from the mask-set event register
     - 2 ps
     - -4 ps
     - -1 ps

With the ``vec`` pins beside the clock the same paths had 24 ps and 1 ps at
global route. The port path now has margin, and the full-cycle paths into the
stage are the tight ones, because the tree clocks the stage's registers about
90 ps before the registers that launch into them. The region also puts the
stage in the north-east corner, where stitching by location ends the top's
chain 3, so ``scan_out[3]`` on the west edge missed its 450 ps budget by 27 ps
at global route in the same probe. No detailed route was run.

Inside a slice the command path runs from the north pins down to the attach
table and back up through the banks. Two extent banks stand on the east edge
(R0, pins facing west) and two on the west edge (mirrored, pins facing east),
the CQ map sits below the west banks, and the attach table stands in the middle
of the south edge. Stacked SRAMs stand 0.54 um apart: a bank's lowest pin,
``rd_out[0]`` on M4, lies 0.048 um above its bottom edge, and on a bank placed
directly on another that pin's wire breaks M4 spacing to the obstruction
below. Rows beside the SRAMs that would be shorter than 14 um are dropped, so
that every placed cell lies within reach of a tap.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Grid
   * - Slice
     - signal M1 to M6, pins on M5
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins on the M6
       straps, SRAM supply pins joined from M5
   * - Top
     - signal M1 to M7
     - M7 straps at 10.8 um onto the slices' M6, M8 and M9 mesh of 2 um
       straps, a VSS and a VDD strap every 6.4 um

The IR limit of 3% is shared as 1% in the slice and 2% at the top, because the
drops of the two levels add. The top is fed at source points on M9 every 50 um
in x and y, as the chip's bump grid would feed it. SRAM power for IR is
2.0 mW per 256x64, 1.2 mW per 256x34 and 1.0 mW per 128x64.

Sign-off reads M7 to M9 at 0.4 ohm a square, so the upper mesh has to be wide
where most of the current is the slices' own. With 1.6 um pairs every 25 um
the top dropped 4.4%. M8 and M9 now carry 2 um straps (the layers' maximum
width) in pairs every 6.4 um, four times the metal. Each bump is taken as a
16 um pad on the M9 straps of its rail beneath it, fed at points every 2 um
along each of them (``scripts/bump_points.py`` writes them into the top's
sign-off configuration).

The top's core grid keeps its straps clear of each slice by a halo, and the
channel rows start 1 um from a slice. Between the rows, the bottom rail of the
channel (VSS, at y = 135 um) then lies exactly on the edge of a 1 um halo, so
pdngen stopped the M5 straps at the next VSS rail and left that one rail fed
only from the vertical channels, 120 um apart. Sign-off found 18.3 mV (2.62%)
on it while VDD dropped 0.93%. The halo is therefore 0.5 um above and below a
slice and 1 um beside it, and every rail of the top now has an M5 via at
least every 20 um. With this grid on the same routed top, sign-off gives
0.84% (5.9 mV) on VSS, worst inside u_slice0, and 0.93% on VDD.

Clock
-----

One slice tree serves eight positions, so balancing happens at the top. The
slice tree runs from its north-edge clock pin to every flop and SRAM clock pin,
with the SRAM pins hung on the register tree after the tree is built, and aims
at 300 ps of insertion at SS. The top builds a balanced trunk from the root at
the middle of the north edge to the eight slice clock pins and aims at 200 ps
at SS. The near-row branches get the delay that the far row spends in its
longer route, and the top's own flops are balanced to the slice flops. That
gives about 500 ps against the 595 ps cap, and all sinks across the levels must
lie within 100 ps.

As built and routed, the slice tree gives 210 to 256 ps at SS (mean 238 ps)
and 119 to 150 ps at FF with extracted parasitics, with each SRAM hung on the
register tree through a leaf buffer of its own. The top's trunk is built by
hand down to taps: placed buffers run along the strip to a hub above each pair
of columns, and far-row branches go down their column's channel. The trunk
costs more than the planned 200 ps because the far row's branch runs 150 um
down its channel, and the near row is delayed to match it. Each station is
clocked from the branch of the position it serves, so that launch and capture
share most of the trunk and OCV costs little hold.

The trunk is balanced on a wire model of its own, because the M5 estimate that
suits the leaf nets read the trunk wrongly, and differently per branch. On the
previous routed top the slice pins were extracted as follows, and flat timing
gave 102.0 ps of skew at SS, from u_slice4's registers to a top register at
546.0 ps.

.. list-table::
   :header-rows: 1

   * - Slice
     - M5 estimate (ps)
     - Extracted (ps)
     - Trunk model (ps)
   * - u_slice0 to u_slice3 (near row)
     - 271.0 to 277.6
     - 260.0 to 265.8
     - 241.5 to 249.3
   * - u_slice4, u_slice5 (far row, west)
     - 278.6, 280.2
     - 253.5, 257.9
     - 239.3, 241.2
   * - u_slice6, u_slice7 (far row, east)
     - 275.5, 270.3
     - 282.6, 270.1
     - 234.2, 231.1

The west channel wire ran alone and was extracted at 0.09 fF/um, while the east
one ran beside signal wires at 0.24 fF/um, and the M5 estimate takes
0.17 fF/um for both. The trunk model takes the extracted resistance (22.6 ohm/um
on M4 along the rows, 20.8 ohm/um on M5 down the channels) and 0.11 fF/um. It
reads the six branches without close neighbours within 5 ps of their extracted
order, 17 ps early overall. To keep the east branches like the others, the 23
trunk nets are routed at twice the minimum spacing on M4 to M7 (the
``clock_trunk`` rule). The top's registers are read with the M5 estimate, so
each tap's target carries the difference between the two models at the slice
pin of its branch.

Before balancing, the registers of each leaf net are grouped by distance (a
register joins a group when it lies within 20 um of one of its members), and
every group whose centre lies more than 25 um from the net's driver moves to a
buffer of its own beside it. A test on the centre of the whole net missed a
reg_clk leaf with eight registers in the strip and four in the east margin
90 um away, which gave 75.6 ps of clock-pin slew at TT against 60 ps.

On the top routed from commit f12200f the slice pins were extracted at 242.9
to 266.5 ps (SS), a spread of 24 ps. The return stations of the merge did not
follow: the leaf rule moved far groups of their registers to buffers at the
groups' centres and fed each from the old leaf driver by one unrepeated wire,
which runs about 200 um from the strip down to the channel between the rows
for ``g_return[6]``. Extraction read 190 ps on that wire, so those registers
were clocked at up to 685.5 ps, over the 595 ps cap (``runs/top_closure.rst``).

The tree builder leaves such groups because a return station of the far row
spreads its registers from the slice's pins in the channel between the rows,
up the vertical channels, to the merge in the strip, under one clock gate. A
group that lies more than 50 um from its driver is therefore taken off the
tree that the tree builder made for it, and clocked from the trunk node of
its tap's branch (the far row's node in the channel between the rows, or the
near row's branch buffer in the strip). Its feed runs along a path that keeps
out of the slices, through the free bands (strip, channel between the rows,
south margin) and the vertical channels, with a repeater every 40 um, and a
gated group gets a copy of its clock gate beside it, with the same enables.
Such a group then arrives early and gets its delay cells ahead of the gate's
clock pin, so the enable keeps the timing of the original gate. The tree stage
prints the longest feed below the trunk after legalisation. A first form of
the rule kept the old leaf driver as the source and only repeated the wire:
the latest clusters of the far row's gated taps then came to 544 to 555 ps in
the estimate against a target of 488 ps, since the tree builder's own levels
come first, and that run was stopped. On the tree of commit 464a272, 32 clock-gate copies and 38 buffers took
such groups, the longest feed was 40.2 um, and every tap's latest cluster lay
under its target before balancing.

From release 1.1 the top's chains are stitched again on the built tree, as
the section "Test" describes.

Release 1.1 balances the tree at SS and at FF in the tree stage, and the
post-route clock ECO of release 1.0 (see "Routing and timing ECO") is gone.
The stage loads both corners and reads each clock pin's late rise at each, as
flat timing reads it. A slice's insertion comes from its own clock report at
each corner, as the mean over its registers, less the lead that report had
over flat timing of the release 1.0 layouts. The slice's report drives its
clock pin from the ``BUFx2_R`` of the slice's constraints and reads each pin
midway between early and late, and from pin to register it read the slices
18.9 ps later at SS (233.7 against 214.8 ps, the mean over the eight slices)
and 6.6 ps later at FF (135.1 against 128.5 ps). Release 1.0's tree took the
report times 1.05 at SS, 30.6 ps over flat timing, which is what the clock
ECO then made up by moving every slice later.

A BUFx2 and its wire add about 20 ps at SS and 11 ps at FF, and the far
branches of the trunk carry more wire than the near ones, so slice pins that
meet at SS part at FF (``u_slice6`` by 17 ps) and no count of delay cells
closes both. Each branch takes the count that leaves the larger of its two
errors smallest, with the error at FF weighted by 0.3, since release 1.0's
flat skew left 11.5 ps to its limit at SS and 37.0 ps at FF. Then each slice
gets the clock ECO's stage in the tree, one BUFx2 ahead of its pin driver, so
the slice pins land where the ECO put them. The top's registers are balanced
the same way at both corners, with equal weights, to the slices' registers:
the pins' mean plus the slice's insertion at each corner. A cluster of
stations alone goes to the registers of the slice that it serves instead, so
that the dispatch into a slice and the merge out of it see no skew at either
corner.

The stations' clock gates drive their registers directly. A gate's enable is
timed at its clock pin, which leads its registers by the gate's own delay and
by every buffer that the tree builder puts below it. On release 1.0 the gate
of the event router's ``g_station[4]`` led its 21 registers by 62 ps at SS
(its own 21.6 ps and two buffer levels), and its enable, launched by
``map_valid`` 443 um away in the strip, had the worst flat setup slack
(+1.0 ps). A return station's gate stood 60 um from its registers, its clock
fed to it from its slice's branch and back. Each station gate of the event
router, the dispatch and the merge loses the buffers below it, and its
registers go in groups by distance of at most 16, the first on the gate and
every other on a copy of it, each gate beside its group. The groups' delay
cells go ahead of the gates' clock pins, so the enable keeps the timing of
its gate. Sixteen registers are too many for an ``ICGx2`` and the wires of a
group: on the first routed top of release 1.1 the gates' nets reached 69 ps
of clock-pin slew at TT, over the 60 ps limit (``runs/top_1_1.rst``). The
gate and its copies are therefore ``ICGx4``, whose clock pin presents the
same 2.27 fF as the ``ICGx2``, so the feed is loaded no more: on the same
wires the worst register read 41.0 ps, and on the layout built with it
41.1 ps in sign-off (``runs/top_1_1b.rst``). Groups of 8 split ahead of the
tree builder were tried instead and doubled the tree's delay cells.

Release 1.2 changes the top's tree in three ways.

A clock gate's ``CLK`` pin loads its net about four and a half times as much
as a register's clock pin (2.07 against 0.46 fF), so reach alone does not
bound the slew of a group of gates. On release 1.1 nine ``g_entry`` result
gates 23.5 um from their driver (18.6 fF) read 75.9 ps at TT, while no
register group's reach times load came above 105 um fF. A group of a leaf net
therefore also moves to a buffer of its own when its reach times its load
passes 200 um fF, and the buffer of a moved group follows its load: a
``BUFx4f`` up to 16 fF, a ``BUFx8`` up to 32 fF and a ``BUFx12f`` above.
Twelve request gates (24.8 fF) on a ``BUFx4f`` had read 61.5 ps.

The top's registers are balanced on global routes. The M5 estimate takes each
wire at its Steiner length, and in the strip the router took some feeds up to
twice as far: a 37 um feed of the merge went 21 um north and back for 80 um
of wire. On the release 1.1 tree, read at SS on the same netlist, the two
models compare with extraction as follows (extracted less modelled arrival):

.. list-table::
   :header-rows: 1

   * - Pins
     - M5 estimate (ps)
     - Global routes (ps)
   * - All 4,938 top registers
     - -53.6 to +33.5 (median -20.7)
     - -66.3 to -35.5 (median -41.3)
   * - ``g_return[3]``, 59 registers
     - -26.0 to +33.5
     - -47.8 to -38.7
   * - The eight slice pins
     - -35.5 to -10.6
     - -47.0 to -34.2

Global routes read every register late by about the same amount, which the
balance does not mind, while the estimate spread them over 87 ps. So once
every leaf stands, the tree stage routes the placed design globally and reads
the registers on those routes while it adds delay cells, routing again
incrementally after each pass. The trunk keeps its own wire model, and each
tap's target carries the difference between the two models at its slice pin,
as before. The stage's clock reports read the same global routes.

The two gates of the command skid buffer (``u_out_gate`` and ``u_skid_gate``,
160 registers each) drive their registers directly, as the station gates do.
On release 1.1 the out gate stood at the root of its register tree, its clock
pin at 299.6 ps against about 500 ps for its registers, and the path from
``cmd_in_valid`` to its enable missed by 15.9 ps at global route. With the
gate and its ten copies beside their groups the same path met at global route
on the release 1.1 placement (+1.1 ps).

In the slice, the SRAMs' delay buffers now stand ahead of each SRAM's leaf
buffer, which drives the SRAM's 25 fF clock pin itself. On release 1.1 the
last ``BUFx2`` delay buffer drove that pin, and it read 77.6 to 79.0 ps at
TT in every slice.

Port budgets between the levels
-------------------------------

Every slice input goes straight to a flop and every output comes straight from
one. Of each 1,000 ps boundary path the slice gets 350 ps, its setup included,
and the top the rest for the wire between a station and the slice pin. The
slice SDC therefore sets input and output delays of 1,000 - 350 = 650 ps,
counted from the mean clock arrival at the slice's registers. Both levels keep
the 30 ps setup uncertainty on their own side, which leaves the slice 320 ps
and the top 620 ps, so a flat path keeps 30 ps in hand. The minimum delays are
0, so the slice repairs hold at its own pins. Because each station is clocked
from the branch of the slice it serves, one set of numbers holds in all eight
positions. In ``shift`` every port gets 40% of the 10 ns period.

The slice of release 1.2 has a new tree in a smaller outline, and the budgets
stay. They count from the mean clock arrival at the slice's registers, and
the top balances each station to the mean of the registers of the slice that
it serves, so a change of the slice's insertion moves both ends of a boundary
path alike and one set of numbers still holds in all eight positions.

The flow times both corners in one session, and there the reference register
of the port delays is the one nearest the mean at both corners, not the one
nearest the mean at SS that a session of SS alone takes. On the release 1.1
placement with the 1.2 tree the two stood 13.8 ps apart at global route, and
a path from ``cmd_out_ready`` that the flow's repair had closed read -11.4 ps
at SS alone. The flow mode of the top's constraints therefore gives every
``core_clk`` port budget 15 ps more.

Routing and timing ECO
----------------------

Both levels are routed globally with a layer adjustment of 0.25, repaired at
SS and FF on the global-route parasitics with a hold margin of 8 ps in the
slice and 12 ps at the top, and then routed in detail for 10 passes on 8
threads. Extraction took up to 14 ps of hold from the top's scan hops after
the first routing, hence its larger margin. Timing and hold repair and
legalisation change routes, so a second ``repair_design`` with a 10% slew
margin follows them. At the top, repair after the tree also caps wires at
100 um with a 20% slew margin, since long nets across the slices came out of
routing with up to twice the slew seen at placement. The router clears almost every
marker in its first five passes, and the passes after that only circle on the
last few.

Timing after detailed routing is closed by an ECO that only swaps threshold
voltages, since a swap keeps each cell's outline and pins and so needs no new
wire. On each failing setup path the LVT logic cells go to SLVT, a round at a
time. The driver of a net over its slew limit goes to SLVT too. On each
failing hold path the data-path cell with the most setup slack goes one
flavour slower (SLVT to LVT, or a buffer or inverter from LVT to RVT), where
setup through it keeps 40 ps. The swaps are chosen on extracted parasitics
and made on the routed database in a second session, because extraction drops
the router's patches. A miss that a swap cannot mend, such as hold at a port
with no cell between pin and flop, needs a buffer and new routing.

That is the post-route hold ECO (stage ``8_2_hold`` of the top). It extracts
the routed top once, and times it in one session a corner, as sign-off does,
listing every endpoint under 5 ps of hold slack (15 ps on paths from input
ports, whose minimum input delay counts from the mean clock arrival at this
level's registers, which lies elsewhere in flat timing). A session with both
corners loaded takes the port budgets' reference register as the one nearest
the mean at both, which on a release 1.0 layout arrived 7.1 ps later at FF
than the one that a session of FF alone takes. The choosing session, with
both corners, therefore judges each delay cell only by the change in slack
that it makes at each corner, against the shortfall that the sessions of one
corner gave. Each endpoint gets RVT delay cells in front of it, one at a time
and up to four, the smallest that covers what is left at FF (``HB1xp67`` to
``HB4xp67``), until the shortfall is gone at both corners, while setup at the
pin keeps 40 ps. On the routed database the stage then inserts them,
legalises them with every other cell locked, removes the wires of the nets
on their pins, routes those nets globally and runs the detailed router on the
whole database, in which every other net keeps its wire as a regular net. The
router therefore checks the new wires by all of its rules. Where it stops
with DRT-1231 (a pin without an access point, on a net that the ECO did not
touch), that net loses its wire too and the next round routes it as well;
markers left at the last pass release both of their nets in the same way. A
first form of the stage held every other net as special wiring to save the
router's full-die passes, and the router then checked fewer rules against
those wires: sign-off found 14 spacing faults that it had not reported
(``runs/top_closure.rst``).

In release 1.0 the same stage first made a clock ECO: every slice's clock
entered through one more BUFx2 in front of its pin driver, since flat timing
read the slices' registers as a group earlier than the top's (late-rise means
488.9 and 517.9 ps at SS, ``runs/top_clock_eco.rst``). Its session read the
new cells without their nets' extracted wires, and read ``u_slice6``'s pin
26.2 ps early. From release 1.1 the tree stage builds that stage and balances
the top's registers to the slices' flat insertion, and the clock ECO is gone.

Release 1.1 ended with a post-route clock trim (``8_2_trim``), which swapped
clock cells from LVT to SLVT on extracted timing where a register came out
later than the flat skew allowed: the merge's ``g_return[3]`` groups over
``u_slice1``, fed 176 um from ``u_slice3``'s branch through four repeaters,
were extracted at 581.8 ps at SS, and nine swaps brought them to 558.0 ps.
From release 1.2 the tree stage balances the top's registers on global
routes (see "Clock"), and the trim is gone.

From release 1.2 a slew ECO (stage ``8_2_slew`` of the top,
``flow/slew_eco.tcl``) comes between detailed routing and the timing ECO. It
has a clock part and a signal part. The tree stage sizes a moved
group's buffer on the clock-pin load of the group alone, and not on its wire:
on the first routed top of release 1.2 the ``BUFx8`` of ``clknet_near_16``
drove 13 gate and delay-cell pins (26.8 fF) spread over 68 um of the strip,
with 20.4 fF of wire besides, and six of the merge's gates read up to 64.8 ps
at TT in flat timing against the 60 ps limit (``runs/top_1_2.rst``). The
stage extracts the routed top, reads every clock pin at TT (registers,
latches, clock gates and the slices' clock pins, the slices by their TT
views), and moves the driver of each net with a pin over 57 ps one size up
the buffer or clock-gate ladder, round by round, until no pin is over. A
larger driver brings its pins' clock earlier, which costs setup at gates
whose enables come from far: a first run with a 5 ps margin also resized
the ``BUFx4f`` of ``clknet_near_45`` (56.2 ps), and the timing ECO then
ended at -2.8 ps on the enables of that net's station gates, whose paths
from ``alloc_token`` were SLVT throughout. The margin is therefore 3 ps, for
the difference between the flow's extraction and sign-off's, which on
release 1.1 read the worst register clock pin at 41.0 ps in a scratch
session and 41.1 ps in sign-off (on the layout built after it, so not the
same wires). The
resized cells are legalised with every other cell locked, their nets lose
their wires, and the hold ECO's router routes them in the same way as its
delay cells. The timing and hold ECOs then read the new clock arrivals. A
tree stage that sizes its buffers on the group's wire as well would leave
the clock part nothing to do; that change is not made in release 1.2, whose
tree is the one of ``runs/top_1_2.rst``.

The signal part answers nets that cross a slice. A net from the strip to the
channel between the slice rows spans a slice of 123.93 um where no cell can
stand, so the 100 um cap of the repair after the tree cannot split it. The
slice's abstract obstructs M1 to M6, so the top has only M7 over a slice,
which its straps share. On the first complete 1.2 top the router took five
such nets down the 12 um columns between the slices on M3 to M5 or over a
slice on M7, for up to twice their span (44 to 60 fF of wire), and the
repeaters at their far ends read 327 to 365 ps of input slew against the
Liberty limit of 320 ps, from drivers at about 21 ps; the timing ECO's swap
of a driver to SLVT cannot mend that. At SS the part takes every load pin
over 288 ps (the limit less 10%) whose slew is at least twice its driver's,
and drives those pins of a net through a new ``BUFx12f`` (LVT, the repair's
own repeater) placed in the rows where the longer of its two Manhattan
spans, from the driver and to the loads' centre, is shortest. For a net from
the strip to the channel that point lies in the column beside the slice,
half way down, and splits a span of about 128 um into two of about 99 um.
The new and resized cells are legalised with every other cell locked, and
the split nets are routed again with the clock part's nets. A pin that its
driver sets is listed and left to the timing ECO's swaps.

A first form of this part put the nets on a rule of twice the width and
spacing on M4 to M7 instead, to halve the wire's resistance; on the top
built with it the router left 258 markers after eight passes, 240 of them
ASAP7's ``Rect Only`` rule on M4 to M6, which the double-width wires break,
and the run was stopped (``runs/top_1_2.rst``). Both parts share
one route, and each route of an ECO at the top runs the detailed router's
passes over the whole die (50 to 60 minutes), so the slew and hold ECOs
together cost the top about two hours after detailed routing.

Hold-repair cells
~~~~~~~~~~~~~~~~~

Every hold cell of release 1.0 is an LVT ``BUFx2``. Repair may use only LVT
and SLVT cells (RVT is read for the constraints' port drivers alone), and the
dont-use list keeps out every ``xp`` cell, the kit's ``HB`` delay cells among
them. Hold repair picks the buffer with the most delay per um2 among those it
may use, so the cells it is given set the area that hold costs.
``make delay-cells`` measures each candidate from the kit's Liberty, driving
one copy of itself from a 20 ps input slew, and writes
``runs/delay_cells.txt``. At FF it gives these early delays:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Rise, fall (ps)
     - ps per um2
   * - BUFx2_ASAP7_75t_SL
     - 0.0729
     - 10.9, 12.0
     - 150
   * - BUFx2_ASAP7_75t_L
     - 0.0729
     - 12.6, 13.7
     - 173
   * - BUFx2_ASAP7_75t_R
     - 0.0729
     - 15.5, 16.6
     - 213
   * - HB1xp67_ASAP7_75t_L
     - 0.0583
     - 12.2, 13.2
     - 208
   * - HB2xp67_ASAP7_75t_L
     - 0.0729
     - 19.3, 21.4
     - 264
   * - HB3xp67_ASAP7_75t_L
     - 0.0875
     - 26.0, 29.5
     - 297
   * - HB4xp67_ASAP7_75t_L
     - 0.1021
     - 33.2, 38.3
     - 325
   * - HB1xp67_ASAP7_75t_R
     - 0.0583
     - 15.1, 16.2
     - 259
   * - HB2xp67_ASAP7_75t_R
     - 0.0729
     - 23.0, 25.6
     - 316
   * - HB3xp67_ASAP7_75t_R
     - 0.0875
     - 30.9, 35.5
     - 354
   * - HB4xp67_ASAP7_75t_R
     - 0.1021
     - 39.4, 46.5
     - 386

``HB4xp67_ASAP7_75t_R`` gives 2.2 times the delay per um2 of the LVT
``BUFx2``, and it stays first at SS (714 against 280 ps per um2). The ps per
um2 is the shorter of the two delays over the area, the figure that repair
ranks buffers by.

From release 1.1 the top's hold repairs (after the tree and at global route)
and its post-route hold ECO use the RVT delay cells ``HB1xp67`` to
``HB4xp67``, and from release 1.2 the slice's do as well. Of the RVT buffers
these give the most delay per um2 (the RVT ``BUFx2`` gives less than
``HB1xp67``), so none other is used. Flops, clock cells and setup-critical
logic keep their threshold voltage, so only delay cells on hold paths change.
``repair_timing -hold`` inserts one cell type per call, the one with the most
delay per um2 among those it may use, which would put an ``HB4xp67`` on every
endpoint that misses by a picosecond. The repairs (``flow/hold_cells.tcl``)
therefore make four calls, each allowing one delay cell, largest first, and
each repairing to the margin less what the next smaller cell gives at FF (28,
19, 11 and 0 ps), so that an endpoint ends with at most one cell smaller than
the last large one. The cells are allowed only for the call, and buffer
pruning is off meanwhile, because it offers hold repair the buffers of one
threshold voltage only. The flow reads the RVT cells' LEF for the first call.
The repair after the tree (``flow/repair.tcl``) and the one at global route
(``flow/global_route.tcl``) call it at both levels.
