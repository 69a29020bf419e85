Eureka-NSRM interface specification
===================================

The namespace and interrupt resource manager translates the I/O commands of 128
PCIe functions (function 0 is the PF, 1 to 127 are VFs) from a namespace LBA to a
physical LBA, refuses every command that would leave its function's partition,
keeps queue and vector accounting, and turns completion events into MSI-X
vector requests. This document gives what is seen at the ports and registers of
``nsrm_top``. A testbench and a reference model can be written from it alone.

Every port is synchronous to ``core_clk`` except the register port, which
belongs to ``reg_clk``. Buses are numbered LSB first. All valid/ready
interfaces follow the usual rules: a transfer takes place in a cycle in which
both valid and ready are high, and a source that has raised valid keeps valid
and data unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz application clock
   * - ``rst_n``
     - in
     - 1
     - async
     - ``core_clk`` domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 250 MHz management clock, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - ``reg_clk`` domain reset, active low
   * - ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data``
     - in, out, in
     - 1, 1, 160
     - core
     - command in
   * - ``cmd_out_valid``, ``cmd_out_ready``, ``cmd_out_data``
     - out, in, out
     - 1, 1, 144
     - core
     - translated command out
   * - ``q_req_valid``, ``q_req_ready``, ``q_req_data``
     - in, out, in
     - 1, 1, 48
     - core
     - queue and vector request
   * - ``q_resp_valid``, ``q_resp_ready``, ``q_resp_data``
     - out, in, out
     - 1, 1, 16
     - core
     - queue and vector response
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 32
     - core
     - completion and mask events
   * - ``vec_valid``, ``vec_ready``, ``vec_data``
     - out, in, out
     - 1, 1, 24
     - core
     - MSI-X vector requests
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - reg
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and scan mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     -
     - scan chains (see the plan); the slices' chains (5 to 36) take
       ``scan_in`` only while ``scan_en`` is 1, and every ``scan_out`` is 0
       while ``scan_en`` is 0

Pin order
~~~~~~~~~

The wide interfaces stand on the north edge in the front-end's order, from
west to east: ``cmd_in``, ``cmd_out``, ``q_req``, ``q_resp``, ``evt`` and
``vec``. Each interface gives its valid pin, then its ready pin, then its data
bits from bit 0. ``core_clk`` enters in the middle of the north edge, between
``cmd_out_data[143]`` and ``q_req_valid``. The other ports stand on the side
edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - North, west to east
     - ``cmd_in``, ``cmd_out``, ``core_clk``, ``q_req``, ``q_resp``, ``evt``,
       ``vec``
   * - East, from the north end
     - ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
   * - West, north to south
     - ``rst_n``, ``reg_rst_n``, ``scan_mode``, ``scan_en``, then
       ``scan_in[k]`` and ``scan_out[k]`` side by side for each chain ``k``

The pin file of the top, which goes to integration with the layout, lists
every pin in this order.

Command in
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - function
   * - [39:8]
     - NSID
   * - [47:40]
     - opcode
   * - [111:48]
     - SLBA
   * - [127:112]
     - NLB, zero based (the command covers NLB + 1 LBAs)
   * - [143:128]
     - tag
   * - [159:144]
     - SQ ID

Every field is read. Commands leave ``cmd_out`` in the order in which they were
accepted, one for each command, whatever their status.

Translation
-----------

An extent is 65,536 LBAs. The first extent of a command is ``SLBA >> 16`` and
its last extent is ``(SLBA + NLB) >> 16``, computed on the full 64-bit SLBA
(a sum that carries out of bit 63 makes the last extent larger than every
size). Because NLB is below 65,536, the last extent is either the first one or
the next one. A command whose last extent differs from its first is *split*.

Function ``f`` belongs to slice ``f[6:4]`` and is local function ``f[3:0]``
there. Each function has 16 namespaces, NSID 1 to 16, each with an attach
entry (see the register map):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid (namespace attached)
   * - [1]
     - write protect
   * - [11:2]
     - base extent, an index into the slice's extent table
   * - [22:12]
     - size in extents

The slice's extent table has 1,024 entries. Entry ``i`` holds a valid bit and a
26-bit physical extent. The physical LBA of the first part is
``{physical extent of entry base + first, SLBA[15:0]}``, 42 bits. A split
command also gets the physical extent of entry ``base + first + 1``.

The checks are made in this order, and the first that fails gives the status:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Condition
   * - 0x00
     - success
     - none of the below
   * - 0x01
     - invalid function
     - function 128 or above
   * - 0x02
     - invalid SQ
     - SQ ID 64 or above, or the SQ has not been created
   * - 0x03
     - invalid namespace
     - NSID 0 or above 16, or its attach entry is not valid
   * - 0x04
     - LBA out of range
     - first or last extent not below size
   * - 0x05
     - extent index out of range
     - base plus last extent 1,024 or above
   * - 0x06
     - write protected
     - a write opcode (0x01, 0x04, 0x08 or 0x09) on a write-protected namespace
   * - 0x08
     - uncorrectable
     - a double-bit error, or an odd syndrome that names no bit, in the first
       entry, or in the second entry of a split command
   * - 0x07
     - extent not mapped
     - the valid bit of the first entry, or of the second entry of a split
       command, is 0 after correction

Uncorrectable (0x08) is checked before extent not mapped (0x07). Because an
attach write with base plus size above 1,024 is refused, no sequence of port
transfers produces status 0x05. It is kept as a second guard on the partition
boundary.

Translated command out
----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - tag
   * - [23:16]
     - function
   * - [39:24]
     - SQ ID
   * - [47:40]
     - opcode
   * - [63:48]
     - NLB
   * - [71:64]
     - status
   * - [113:72]
     - physical LBA of the first part
   * - [139:114]
     - physical extent of the second part
   * - [140]
     - split
   * - [141]
     - a single-bit error was corrected in the first entry
   * - [142]
     - a single-bit error was corrected in the second entry
   * - [143]
     - write opcode

Bits [15:0] to [63:48] and [143] are copied from the command whatever the
status. With a nonzero status, bits [142:72] are zero. Without a split, bits
[139:114] and [142] are zero.

Extent codeword
---------------

Each extent entry is stored as a 34-bit codeword: data ``d[26:0]`` (``d[26]`` is
valid, ``d[25:0]`` the physical extent) in bits [26:0], check bits ``c[5:0]``
in bits [32:27], and the overall parity ``p`` in bit [33]. Data bit ``j`` has the
position ``h(j)``, the ``j``-th integer from 3 upward that is not a power of two
(``h(0) = 3``, ``h(1) = 5``, ``h(2) = 6``, ``h(3) = 7``, ``h(4) = 9`` and so on
to ``h(26) = 33``). Check bit ``c[k]`` is the XOR of every ``d[j]`` whose
``h(j)`` has bit ``k`` set. ``p`` is the XOR of all 33 other bits.

On a read, the syndrome ``s`` is the stored check bits XOR the check bits
recomputed from the stored data, and ``e`` is the XOR of all 34 stored bits.

.. list-table::
   :header-rows: 1

   * - ``e``
     - ``s``
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - the parity bit is wrong, data used as stored, corrected
   * - 1
     - a power of two
     - a check bit is wrong, data used as stored, corrected
   * - 1
     - ``h(j)`` for some ``j``
     - ``d[j]`` is inverted, corrected
   * - 1
     - any other value (above 33)
     - uncorrectable
   * - 0
     - nonzero
     - uncorrectable

The all-zero codeword is a valid codeword with valid = 0.

Queue and vector requests
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - operation: 0 SQ create, 1 SQ delete, 2 CQ create, 3 CQ delete, 4 vector
       allocate, 5 vector free
   * - [11:4]
     - function
   * - [27:12]
     - queue ID (SQ or CQ operations)
   * - [34:28]
     - vector number (CQ create)
   * - [35]
     - interrupt enable (CQ create)
   * - [43:36]
     - vector count (vector allocate and free)
   * - [47:44]
     - tag, returned in the response

One request is served at a time. ``q_req_ready`` is low only from the transfer
of a request until the transfer of its response, while a register access to
the per-function registers or the CQ map is served, and during reset and the
initialization sweep. Such an access is served between requests, so it waits
while a response is held by ``q_resp_ready``. With ``q_resp_ready`` high,
``q_resp_valid`` rises at most 10 cycles after the transfer of its request,
counting the transfer cycle as cycle 0, whatever the traffic on the event
port, because the map write of a CQ create or delete takes its event slot no
later than the third cycle after the slice's answer. Outside reset and the
initialization sweep, a request offered after the previous response has been
transferred is taken no later than cycle 11, counting the cycle in which
``q_req_valid`` rises as cycle 0, one register access served ahead of it
included. The response is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - status
   * - [7:4]
     - tag of the request
   * - [15:8]
     - the function's count of the resource after the request (SQs, CQs or
       vectors), 0 for status 0x1 and 0x2

Each function has an SQ limit, a CQ limit and a vector limit (registers), an SQ
count, a CQ count and an allocated vector count, and one valid bit for each SQ
and CQ ID from 0 to 63. The subsystem has an SQ pool, a CQ pool and a vector
pool, each with a size (register) and a count, the sum over all functions.
A function's vectors are numbered from 0 to its allocated count minus one.

The checks are made in this order:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Condition
   * - 0x0
     - success
     - none of the below
   * - 0x1
     - invalid function
     - function 128 or above
   * - 0x2
     - invalid operation
     - operation 6 or above
   * - 0x3
     - invalid queue
     - SQ or CQ operation with queue ID 64 or above
   * - 0x4
     - invalid vector
     - CQ create with interrupt enable set and a vector number not below the
       allocated count; allocate with a count of 0 or above ``NSRM_VECTORS``;
       free with a count of 0 or above the allocated count
   * - 0x5
     - exists
     - create of a queue whose valid bit is set
   * - 0x6
     - absent
     - delete of a queue whose valid bit is clear
   * - 0x7
     - function limit
     - create with the function's count at its limit, or allocate that would
       take the allocated count above the vector limit or above
       ``NSRM_VECTORS``
   * - 0x8
     - pool empty
     - create with the pool count at or above the pool size, or allocate that
       would take the vector pool count above its size

On success a create sets the valid bit and adds one to the function's count and
to the pool count, a delete does the opposite, an allocate of ``n`` vectors adds
``n`` to both counts, and a free of ``n`` removes the highest ``n`` vectors. A
CQ create writes the CQ's map entry (enable = interrupt enable, vector), and a
CQ delete clears it, before the response is given. A create with interrupt
enable clear still stores vector number bits [5:0] in the entry. A free clears the pending
bits and sets the mask bits of the freed vectors before the response is given.
Nothing changes on a nonzero status.

Completion and mask events
--------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind: 0 completion, 1 mask set, 2 mask clear, 3 reserved
   * - [9:2]
     - function
   * - [25:10]
     - CQ ID (completion) or vector number (mask events)
   * - [31:26]
     - reserved, must be zero

An event of kind 3, with a reserved bit set, with function 128 or above, with
a CQ ID of 64 or above, or with a vector number not below ``NSRM_VECTORS`` is
malformed. It is accepted, changes nothing, and adds one to its error counter.

Each function has a mask bit and a pending bit for each vector number below
``NSRM_VECTORS``. A completion reads its CQ's map entry. If the entry is enabled
and its vector is below the function's allocated count, the vector's pending
bit is set, otherwise nothing happens. The map entry alone decides, so an entry enabled by a register write works
for a CQ that was never created. A mask event sets or clears the mask bit,
also for a vector that is not allocated, and a free sets the mask bits of the
freed vectors again.
A vector that is pending and not masked is sent as a message on ``vec``. With
``vec_ready`` high and no other vector pending, the message reaches
``vec_valid`` within 64 cycles of the event that made it possible. Every
completion that sets a pending bit that was clear is answered by exactly one
message, possibly much later. Completions on the same vector that arrive while
its pending bit is already set are merged into that one message.

The slice picks a pending, unmasked vector for its message as soon as its
output register is free, and clears the pending bit at the pick, before the
message reaches ``vec_valid``. From the pick on the bit reads 0 until an event
sets it again. A completion after the pick sets it and is answered by a
message of its own, also while the first message still waits for
``vec_ready``. With no other vector of the slice pending and no other message
of the slice waiting, a second completion accepted in the cycle after the
first may be merged or get its own message (order free), and one accepted two
or more cycles later always gets its own. While another vector of the slice is
pending or another message of the slice waits for ``vec_ready``, the pick can
come later, and whether a later completion is merged is order free.

For example, with ``vec_ready`` held low, a completion in cycle 0 raises a
message that waits on ``vec_valid``. A second completion on the same vector in
cycle 1 may be merged into it, and one in cycle 2 or any later cycle, before
or after the ``vec`` transfer, gives a second message.

A message that a mask-set event withdraws (see "Mask events and messages"
below) sets its pending bit again, unless the vector has been freed in the
meantime. The bit then also holds any completion that came after the pick, so
after the mask-clear event exactly one message is sent for all of them.

``evt_ready`` is low only during reset and the initialization sweep, in the
cycles that the subsystem itself uses for CQ map accesses (at most two cycles
for each access, before the response of its CQ create or delete or the
acknowledge of its register access), and while four
mask-set events are still being tracked (see below). A malformed mask-set event
counts as tracked in the cycle after its transfer. A well-formed one counts as
tracked for at most the six cycles after its transfer, so one accepted in cycle
``t`` no longer holds ``evt_ready`` low from cycle ``t + 7`` on. The release
does not wait for ``vec_ready``, other events or CQ map accesses, and an
assertion of ``rst_n`` ends the tracking of every event. For example, after
four mask-set events accepted in cycles 0 to 3 and no CQ map access,
``evt_ready`` is high again by cycle 7.

Vector requests
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - function
   * - [15:8]
     - vector number
   * - [23:16]
     - sequence number, the count of messages sent since reset modulo 256

A message counts as sent only at its ``vec`` transfer. ``vec_ready`` may be held
low for any time, and no message is lost or sent twice meanwhile. Its pending
bit was already cleared when the slice picked it, so a register read of the
pending bits does not show whether a message is still waiting.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
the subsystem raises ``reg_ack`` with ``reg_rdata`` valid (for reads), the master
lowers ``reg_req``, and the subsystem lowers ``reg_ack``. The request fields
must stay stable while ``reg_req`` is high, and a new request may start only
after ``reg_ack`` has fallen. With ``cmd_out_ready`` and ``q_resp_ready``
high, ``reg_ack`` rises at most 11 ``reg_clk`` cycles after ``reg_req`` rises,
counting the cycle in which ``reg_req`` rises as cycle 0. The bound holds at
the two clocks' rates (250 MHz and 1.0 GHz) and any phase between them, with
one edge of uncertainty at each synchronizer, and it includes an access to
the per-function registers or the CQ map that waits for one queue request in
progress. ``reg_addr`` is a word address, each address holding one 32-bit
register. A read of an address outside the map returns 0, a
write there is acknowledged and changes nothing. Bits that a register does not
define read 0 and are ignored when written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4E53, [15:8] number of slices (8), [7:0] ``NSRM_VECTORS``
   * - 0x0001
     - STATUS
     - RO
     - [0] initialization sweep finished
   * - 0x0002
     - RAW_HIGH
     - RW
     - [1:0] bits [33:32] of the codeword for raw extent writes, reset 0
   * - 0x0010, 0x0011, 0x0012
     - SQ, CQ and vector pool size
     - RW
     - [13:0], reset 8192, 8192 and 128 x ``NSRM_VECTORS``
   * - 0x0014, 0x0015, 0x0016
     - SQ, CQ and vector pool count
     - RO
     - [13:0]
   * - 0x0020
     - command errors
     - RW
     - [15:0] commands that left with a nonzero status
   * - 0x0021
     - corrected errors
     - RW
     - [15:0] commands that left with status 0 and bit 141 or 142 set
   * - 0x0022
     - uncorrectable errors
     - RW
     - [15:0] commands that left with status 0x08
   * - 0x0023
     - malformed events
     - RW
     - [15:0]
   * - 0x0024
     - refused queue requests
     - RW
     - [15:0] responses with a nonzero status, counted at their transfer
   * - 0x0025
     - refused attach writes
     - RW
     - [15:0]
   * - 0x1000 + 16f + r
     - per-function registers of function ``f``
     - see below
     -
   * - 0x2000 + 64f + q
     - CQ map entry of CQ ``q`` of function ``f``
     - RW
     - [7] enable, [5:0] vector, reset 0
   * - 0x4000 + 16f + n
     - attach entry of NSID ``n`` + 1 of function ``f``
     - RW
     - fields as in Translation, reset 0
   * - 0x8000 + 1024s + i
     - extent entry ``i`` of slice ``s``
     - RW
     - write: [26] valid, [25:0] physical extent, stored with its check bits.
       Read: [26:0] data after correction (as stored when uncorrectable),
       [30] corrected, [31] uncorrectable
   * - 0xA000 + 1024s + i
     - raw extent codeword ``i`` of slice ``s``
     - RW
     - write: stores ``{RAW_HIGH[1:0], reg_wdata}`` as the codeword, with no
       encoding. Read: codeword bits [31:0]

Error counters stop at 0xFFFF, and any write clears them. A read includes
every event whose transfer (for a refused attach write, whose acknowledge)
came before its request. A clear removes every such event that came before its
request and none that comes after its acknowledge. A write to an attach
entry whose base plus size is above 1,024 is refused, whatever its valid bit: the entry keeps its old
value and the refused attach writes counter adds one.

The per-function registers (``r`` from 0 to 15) are:

.. list-table::
   :header-rows: 1

   * - r
     - Access
     - Content
   * - 0
     - RW
     - SQ limit [6:0], reset 64
   * - 1
     - RW
     - CQ limit [6:0], reset 64
   * - 2
     - RW
     - vector limit [6:0], reset ``NSRM_VECTORS``
   * - 4, 5, 6
     - RO
     - SQ count, CQ count, allocated vector count
   * - 8, 9
     - RO
     - SQ valid bits [31:0] and [63:32]
   * - 10, 11
     - RO
     - CQ valid bits [31:0] and [63:32]
   * - 12, 13
     - RO
     - mask bits of vectors [31:0] and [63:32] (0 above ``NSRM_VECTORS``)
   * - 14, 15
     - RO
     - pending bits, laid out as the mask bits
   * - 3, 7
     - RO
     - read 0

Limits and pool sizes below the current count are accepted and only stop
further creates and allocates.

Where requests meet
-------------------

These rules decide every case in which two requests reach one address or
resource. "Order free" means that either order can be seen, and a testbench
must accept both.

Commands and table accesses
   Accesses to attach entries, extent entries and raw codewords travel the
   command pipeline in the order of dispatch, as tokens. A command accepted on
   ``cmd_in`` before the register request is translated with the old entry, one
   accepted after the acknowledge with the new entry, and one in between sees
   either (order free). The acknowledge of such an access is given only after
   every command dispatched before it has completed its ``cmd_out`` transfer,
   so that once a write is acknowledged no command translated with the old
   entry is still inside the subsystem. With ``cmd_out_ready`` held low, a table
   access therefore waits.

Commands and queue requests
   A command checks its SQ's valid bit once, on its way through the slice. A
   command accepted after the response of an SQ create or delete sees the new
   state, one whose ``cmd_out`` transfer came before the request's transfer sees
   the old state, and one in between sees either (order free).

Completions and CQ create or delete
   The map entry is written in the event stream. A completion accepted after
   the response sees the new entry, one accepted before the request's transfer
   sees the old entry, and one in between sees either (order free).

Completions and CQ map register writes
   The same holds with the register acknowledge in place of the response. A
   map write is a read-modify-write of a 64-bit row holding eight CQs' entries,
   and a later access to the same row always sees it, so writes to two CQs of
   one row never undo each other.

CQ create or delete and CQ map register writes
   A CQ create or delete and a register write to the same map entry are
   served one after the other in either order (order free), and the entry
   keeps the value of the later one.

Mask events and messages
   A mask-set event accepted in cycle ``t`` stops every message for its vector
   that is not on ``vec_valid`` by cycle ``t + 1``: such a message is withdrawn,
   its pending bit is set again, and it is sent after a mask-clear event. This
   holds for messages still on their way from a slice as well. At most one
   message, the one already on ``vec_valid``, can leave after the mask event.
   A mask-clear event needs no such rule, because a message is only raised from
   an unmasked vector. A completion accepted before a mask-clear event reaches
   the pending bits before the clear reaches the mask bit, so a completion on
   a masked vector whose pending bit is set is merged, also when the
   mask-clear follows it in the next cycle.

Vector allocate and free against pending bits
   A free clears the pending bits of the freed vectors before the response. A
   message for a freed vector that had already been handed to the top before
   the free reached its slice can still be sent (order free). A completion
   accepted after the response sets no pending bit for a freed vector.

Queue requests and pool counts
   Requests are served one at a time, so pool counts never race. A register
   write to a pool size or a limit takes effect for requests accepted after its
   acknowledge, and is order free against a request in progress.

Register reads of counts, valid, mask and pending bits
   These are snapshots. They are order free against requests and events in
   progress.

Reset and initialization
------------------------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Inside the subsystem
each one passes a reset synchronizer of its own clock, whose two stages are
cleared as soon as the pin falls and released after two edges, and then two
plain flops. Every register and clock gate therefore sees the reset asserted
and released on an edge of its clock, a few edges after the pin. The valid and
ready outputs of the ports are masked by the second of those flops, so they
change only on an edge of their own clock. Each falls at the second edge of
its clock after the pin falls, or at the third when the pin falls close to an
edge, and that is before any register behind its port is in reset. Up to then
a port can still take a transfer. A command, request or event taken then is
dropped by the reset like any other in progress, and a transfer on an output
port is complete. ``rst_n`` also has a synchronizer in ``reg_clk``, through
which the register port learns that the ``core_clk`` side is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Port outputs masked
     - Registers in reset
     - Registers running again
   * - ``rst_n``
     - ``core_clk``
     - 20 cycles
     - from the 2nd or 3rd edge after the pin falls
     - by the 6th edge after the pin falls
     - at the 8th edge after the pin rises at the latest
   * - ``reg_rst_n``
     - ``reg_clk``
     - 10 cycles
     - from the 2nd or 3rd edge after the pin falls
     - by the 4th edge after the pin falls
     - at the 6th edge after the pin rises at the latest

The minimum lengths cover the whole reset and the handshake between the
clocks. For ``rst_n``, the last ``core_clk`` register is in reset by the sixth
edge, and the register port then needs up to three ``reg_clk`` cycles (12
``core_clk`` cycles) to see the busy and done levels of the ``core_clk`` side
fall, which makes 18 cycles. For ``reg_rst_n``, the register port is in reset
by the fourth edge, the ``core_clk`` side can still capture a request in the
next cycle, and its busy level needs three more cycles to come back, which
makes 8. The port outputs are masked by the third edge, inside those counts.
Each minimum keeps two cycles in hand. Both clocks must run during a
reset. Outside a reset, ``reg_clk`` may stop while the register port is idle
(``reg_req`` and ``reg_ack`` low). The two resets may be asserted in any order and at any time, together
or alone.

After ``rst_n`` is released, every slice writes the all-zero codeword to every
row of its memories, which takes 256 cycles. The sweep ends at most 300
``core_clk`` cycles after the release, and then STATUS[0] is set. No port takes a
transfer from the fourth ``core_clk`` edge after ``rst_n`` falls until the
sweep has ended: ``cmd_in_ready``, ``q_req_ready`` and ``evt_ready`` are low, and
``cmd_out_valid``, ``q_resp_valid`` and ``vec_valid`` are low. ``reg_ack`` does not rise from the
fourth ``reg_clk`` edge after ``rst_n`` falls until the sweep has ended. At the
first three edges it can still rise for an answer that the ``core_clk`` side
gave before the reset reached its registers. Such an answer is complete (its
read data is valid, and its write took effect before the reset cleared the
register).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``core_clk`` register returns to its reset value and every memory
       is cleared by the sweep: attach entries, extent entries, CQ map, valid
       bits, counts, pools and error counters are cleared, limits, pool
       sizes and RAW_HIGH return to their reset values, every mask bit is set
       and every pending bit cleared. Commands, requests and events in
       progress are dropped and produce no output once the port outputs are
       masked. A register request that has not been
       acknowledged is served after the sweep. A request whose acknowledge was
       already on its way can be served a second time, which changes nothing
       because every register write sets a value.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is low from the second or third ``reg_clk`` edge after
       the pin falls, and the register port returns to idle. Up to then it
       can still rise for an access that the register port has completed. A request that is up when the pin falls can still be
       taken at the first three ``reg_clk`` edges and then begun by the
       ``core_clk`` side. An access that the ``core_clk`` side has begun is completed there (a write
       takes effect) and its answer is dropped. It changes no register of the
       map, apart from completing an access that the ``core_clk`` side has
       begun. After the release, a new
       request is taken once ``reg_req`` has been seen low and the
       ``core_clk`` side has finished the access that it had begun. The
       ``core_clk`` side and every other port carry on undisturbed.
   * - both
     - As ``rst_n``, and the register port is idle afterwards.

Latency and throughput
----------------------

A command accepted in cycle 0 leaves ``cmd_out`` in cycle 11 when ``cmd_out_ready``
is high and nothing else competes, and the limit is 14 cycles. With
``cmd_out_ready`` held high, the subsystem accepts a command in every cycle. A
table access takes the place of one command in the pipeline. The completion
buffer holds 16 commands, so with ``cmd_out_ready`` low, ``cmd_in_ready`` falls
once the completion buffer and the skid buffer are full.
