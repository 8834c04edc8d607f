Polar-Cascade-RF interface specification
========================================

Polar-Cascade-RF holds the vector registers of 16 warps and turns decoded operand
requests into three-operand bundles for the ALU lanes. A warp has 32 registers of
16 lanes, each lane 32 bits wide. This document states what is seen at the ports
and in the control registers, and it is the reference for the testbench and the
reference model.

Notation
--------

Edges are rising edges of ``clk`` unless ``cfg_clk`` is named. A transfer on a
valid/ready interface takes place at an edge where both signals are high. Lane
``l`` of a 512-bit field is bits ``[32l+31:32l]``. Lane pair ``p`` is lanes
``2p`` and ``2p+1``, bits ``[64p+63:64p]``. Bit ``l`` of a 16-bit mask belongs to
lane ``l``.

Ports
-----

All ports are synchronous to ``clk`` except the control port, which is
synchronous to ``cfg_clk``, and the two resets. Every input is sampled at the
rising edge of its clock, and every output changes only after a rising edge of
its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 870 ps (952 ps in releases 1.0 and 1.1).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, may be asserted and released at any time.
   * - ``cfg_clk``
     - in
     - 1
     - Control port clock, 4 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Control port reset, active low, may be asserted and released at any time.
   * - ``req_valid``
     - in
     - 1
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - The block accepts a request at this edge. It comes from a register and
       does not depend on ``req_valid``.
   * - ``req_warp``
     - in
     - 4
     - Warp of the request.
   * - ``req_src0``, ``req_src1``, ``req_src2``
     - in
     - 5 each
     - Source register numbers of operands 0, 1 and 2.
   * - ``req_mask``
     - in
     - 16
     - Active lanes of the request.
   * - ``req_tag``
     - in
     - 13
     - Returned unchanged with the bundle.
   * - ``res_valid``
     - in
     - 1
     - A result beat is present. There is no ready, so a beat is taken at every
       edge where ``res_valid`` is high, except as stated under Resets.
   * - ``res_data``
     - in
     - 512
     - Result data, in lane order.
   * - ``res_mask``
     - in
     - 16
     - Lanes to be written. Lanes whose bit is 0 keep their old value.
   * - ``res_warp``
     - in
     - 4
     - Warp written.
   * - ``res_reg``
     - in
     - 5
     - Register written.
   * - ``bnd_valid``
     - out
     - 1
     - A bundle is offered. Once high it stays high, with the bundle unchanged,
       until the transfer, unless the core reset clears it.
   * - ``bnd_ready``
     - in
     - 1
     - The ALU takes the bundle at this edge.
   * - ``bnd_src0``, ``bnd_src1``, ``bnd_src2``
     - out
     - 512 each
     - Operands 0, 1 and 2, in lane order. Lanes whose ``bnd_mask`` bit is 0
       carry unspecified data.
   * - ``bnd_tag``
     - out
     - 13
     - ``req_tag`` of the request.
   * - ``bnd_mask``
     - out
     - 16
     - ``req_mask`` of the request.
   * - ``cfg_req``
     - in
     - 1
     - Control access request, four-phase.
   * - ``cfg_ack``
     - out
     - 1
     - Control access acknowledge, four-phase.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - Register address (one 32-bit register per address).
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 21
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 21
     - Scan chain outputs.

Register file organisation
--------------------------

Register ``r`` of warp ``w`` lives in bank ``r mod 4`` at entry ``8w + r/4``
(integer division) of that bank's macros. Each bank has one macro in each of
the eight physical slices, and each macro holds 64 bits (one lane pair) of each
of its 128 entries.

Every warp has a 3-bit offset (control register ``OFFSET``). Lane pair ``p`` of
warp ``w`` is stored in physical slice ``(p + offset[w]) mod 8``. The offset is
applied when a result beat is written and when a request is read, each with the
offset in force at its own sampling edge (see Ordering rules). Data written under
one offset and read under another therefore comes back rotated: with the old
offset ``a`` and the new offset ``b``, lane pair ``p`` of the read returns what
was written to lane pair ``(p + b - a) mod 8``.

Operation
---------

Requests
~~~~~~~~

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are high.
Its warp's offset is taken at that same edge. Every accepted request produces
exactly one bundle with its tag and mask. A request reads, for each operand, the
lane pairs that hold at least one active lane. A lane pair whose two lanes are
inactive is not read.

For a converged request (all 16 lanes active) whose three sources lie in three
different banks, with no other request waiting and ``bnd_ready`` high, the bundle
is offered (``bnd_valid`` high) right after the sixth edge following acceptance:
a request accepted at edge ``R`` is offered from edge ``R+6``, a latency of 6
cycles. Bank conflicts, back-pressure and older requests make it later. A
request whose mask is empty reads nothing and can be offered earlier.

``req_ready`` is low after an edge exactly when two accepted requests are then
without a collector, and while the core reset is active.

Result beats
~~~~~~~~~~~~

A result beat sampled at edge ``W`` writes the lanes set in ``res_mask`` of
register ``res_reg`` of warp ``res_warp``, with the offset of ``res_warp`` in
force at edge ``W``. A beat with an empty mask writes nothing. Every request
accepted at edge ``W`` or later that reads this register sees the new value
(see Ordering rules for earlier requests). Beats are applied in the order
sampled, so when several beats write one lane, the latest wins.

Bundles
~~~~~~~

A bundle holds the three operands of its request in lane order, its tag and its
mask. Bundles of one warp leave in the order their requests were accepted.
Bundles of different warps may leave in any order.

Throughput
~~~~~~~~~~

With ``NUM_COLLECTORS`` collectors and no bank conflicts the block sustains
``min(1, NUM_COLLECTORS/4)`` bundles per cycle. The throughput figures for the
sustained workload are in the design plan.

Arbitration
~~~~~~~~~~~

The order of grants changes only timing and the counters, never data, but it
is fixed so that the rate can be predicted. Requests are served in age order,
the oldest being the one accepted first. In each cycle and for each bank:

* The oldest request with a read waiting in that bank is granted it.
* With ``PACK_EN`` set, the oldest other request with a read waiting in that
  bank whose read slices share none with the first one's is granted too. A
  request's read slices are the physical slices of its lane pairs with an
  active lane.
* A request with two reads waiting in one bank gets the read of its lowest
  numbered source first. Every source of the request that names the granted
  register is served by the same read.
* The next bundle for the output is chosen among the requests whose reads
  have all landed, at the edge where the output stage can take it. The oldest
  of them with no older request of its own warp is chosen. A chosen bundle is
  offered after the bundles already in the output stage, so under
  back-pressure a younger bundle that landed first can leave before an older
  one of another warp.

A request accepted at edge ``R`` first competes for reads in the cycle after
edge ``R+1`` or, when every collector is held, in the cycle after the edge at
which it takes a released collector, in acceptance order. A read granted in the cycle after edge ``k`` is sampled by the
macros at edge ``k+1``, and its request's bundle can be offered from edge
``k+5`` at the earliest, and exactly then when the output is free. A request
leaves the age order, and frees its collector, at the edge at which its bundle
enters the output stage, which holds two bundles. With the output free, this
is the edge before the bundle is first offered.

Age priority
~~~~~~~~~~~~

The late change gives every collector an age count and adds the
``AGE_LIMIT`` register (address 0x02, see Registers). Both exist in the block
as changed by the ECO. The block as frozen at RTL freeze has neither, reads 0
at 0x02 and keeps the plain age order above.

Every request held in a collector has an age count ``A`` from 0 to 7. A
request waits in a cycle when at least one of its reads is waiting in some
bank in that cycle. At each ``clk`` edge, ``A`` becomes 0 during reset or when
the request did not wait in the cycle that ends at that edge. Otherwise ``A``
increases by 1 and stops at 7, whether or not a read of the request was
granted in that cycle. A request waits in every cycle from the first in which
it competes until its last read is granted, so ``A`` = ``n`` in its cycle
``n`` of waiting, counted from 0, up to 7.

A request is urgent in a cycle when ``AGE_LIMIT`` is not 0, the request waits
in that cycle, it is not granted a read in that cycle, and ``A`` >=
``AGE_LIMIT`` - 1. At the edge that ends the cycle, every urgent request moves
ahead of every request that was not urgent, in the age order. Urgent requests
keep their order among themselves, and so do the others. A request accepted at
that edge still enters as the youngest. The rules above then read "oldest" as
"first in the age order", for first and second grants and for the choice among
landed requests of the next bundle. A bundle still leaves only after the
bundles of every request of its own warp accepted earlier, and everything that
depends on acceptance order is unchanged, so the age priority changes timing
and the counters, never data.

With ``AGE_LIMIT`` = 1 every request that waits and is not granted in a cycle
is urgent in it. A request granted in a cycle then falls behind those that
waited beside it, so the requests waiting in one bank take turns instead of
following the plain age order.

With ``AGE_LIMIT`` = L of 2 or more, let request ``Y`` first wait in cycle
``t``. From cycle ``t`` + L - 1 on, ``Y`` is urgent in every cycle in which
it waits and is granted no read, and then moves ahead of every request that
is not urgent. A request granted a read in such a cycle is not urgent, so it
falls behind ``Y``. Consider a read of ``Y`` in bank ``b``, and let

* ``j`` be the number of cycles from ``t`` + L - 1 until the read is granted in
  which ``Y`` is granted another read, and
* ``k`` be the number of requests waiting in bank ``b`` that are urgent and
  ahead of ``Y`` at the end of the first cycle in which ``Y`` is urgent, plus
  the number of times that a request waiting in bank ``b`` and urgent in a
  later cycle moves from behind ``Y`` to ahead of it at the end of that cycle,
  before the read is granted.

The read is then granted at the latest L + ``k`` + ``j`` cycles after ``t``.
``j`` is 0 for a request with one read, and for one whose reads lie in
several banks and are granted in one cycle or in its first L - 1 cycles of
waiting. A second or third read in one bank comes at least a cycle after the
one before it, so ``j`` is at least 1 or 2 for it. A request's bundle is
offered within 6 + L + ``k`` + ``j`` cycles of its acceptance, ``k`` and ``j``
being those of its last read, unless the output is stalled, other bundles
are offered ahead of it, or a bundle of its own warp accepted earlier is
still waiting.

Note that the first grant of a bank already goes to the oldest waiting
request, so a request can only be held up by reads of requests ahead of it.
The age priority bounds that wait where requests ahead hold the bank with
several reads. An urgent request can pass a request of its own warp accepted
earlier. Its bundle still leaves after that request's, so both can leave a
cycle later than in the plain age order.

Ordering rules
--------------

The table gives the outcome for each case where two operations meet on one
register or resource. ``R`` is a request's acceptance edge and ``W`` is a result
beat's sampling edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Result beat and request for the same register, ``W <= R``
     - The request reads the value written by the beat, in the lanes the beat
       wrote.
   * - Result beat and request for the same register, ``W > R``, before the
       bundle is offered
     - Free per lane pair: each lane pair of the operand returns a value that
       its storage location (physical slice ``(p + offset) mod 8`` with the
       offset taken at ``R``) held at some edge from ``R`` to the edge at which
       the bundle is first offered. It never returns a value older than ``R`` or a mixture
       within one lane pair.
   * - Result beat sampled at or after the edge at which the bundle is first
       offered
     - Not seen by that bundle.
   * - Two sources of one request name the same register
     - Both operands return the same value in every lane pair with an active
       lane. The register is read once.
   * - Request with an empty mask
     - Accepted, and its bundle is offered with ``bnd_mask`` 0 and unspecified
       operands, in its warp's order.
   * - Result beat with an empty mask
     - Taken, and writes nothing.
   * - Two requests of one warp
     - Their bundles leave in acceptance order.
   * - Requests of different warps
     - Their bundles may leave in any order.
   * - Offset write and request
     - A request accepted at or after the edge at which ``cfg_ack`` rises for the
       write uses the new offset. A request accepted before ``cfg_req`` rises for
       the write uses the old one. In between, either, whole.
   * - Offset write and result beat
     - As for a request, with the beat's sampling edge.
   * - Offset changed while the warp holds data
     - The data reads back rotated, as stated under Register file organisation.
   * - Packing disabled (``CTRL.PACK_EN`` 0)
     - The same data as with packing enabled. Only the rate differs, and
       ``PACKED`` does not count.
   * - Write to ``CTRL``, ``AGE_LIMIT`` or a counter and traffic
     - The new value takes effect within the window stated for offsets.
   * - Counter increment and write in one cycle
     - The write wins.

Macro behaviour
~~~~~~~~~~~~~~~

A macro entry that is read and written at the same edge returns its contents
from before the write. Each macro has its own read and write ports, so result
beats never wait for reads.

Control port
------------

The control port is a four-phase handshake on ``cfg_clk``:

#. The job manager drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``. They must stay stable while ``cfg_req`` is high.
#. The block performs the access in the core clock domain and raises
   ``cfg_ack``. After a read, ``cfg_rdata`` is valid and stable while
   ``cfg_ack`` is high.
#. The job manager lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. A new access may start only after ``cfg_ack``
   is low.

``cfg_rdata`` holds its last value while ``cfg_ack`` is low and while it is high
after a write, except across a control reset, after which it is undefined until
the next read. The round trip
takes two synchronisers each way, about 4 ``cfg_clk`` cycles plus 6 ``clk``
cycles.

Registers
~~~~~~~~~

Addresses not listed read 0 and ignore writes. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``PACK_EN``: a second read of a bank is granted in the same cycle
       to a request whose physical slices are disjoint from the first.
   * - 0x01
     - ``CONFIG``
     - RO
     - 
     - Bits [3:0]: ``NUM_COLLECTORS``.
   * - 0x02
     - ``AGE_LIMIT``
     - RW
     - 0x4
     - Bits [2:0]: the waiting time, in cycles, after which a request moves
       ahead in the age order (section Age priority). 0 turns the age
       priority off. Added by the late change.
   * - 0x10 + w
     - ``OFFSET[w]``
     - RW
     - 0x0
     - Bits [2:0]: offset of warp ``w`` (w = 0 to 15).
   * - 0x20 + b
     - ``CONFLICT[b]``
     - RW
     - 0x0
     - Counts cycles in which at least one read of bank ``b`` was waiting and
       was not granted. Wraps at 2^32. A write of any value clears it.
   * - 0x24
     - ``GRANTS``
     - RW
     - 0x0
     - Counts granted bank reads, first and second grants alike, one per bank
       per grant. Wraps at 2^32. A write clears it.
   * - 0x25
     - ``PACKED``
     - RW
     - 0x0
     - Counts second grants. Wraps at 2^32. A write clears it.

Addresses 0x03 to 0x0F are kept free for later control registers. The core
performs an access at a ``clk`` edge after the ``cfg_clk`` edge that samples
``cfg_req`` high and more than two ``cfg_clk`` cycles before ``cfg_ack`` rises.
A read takes its value and a write takes effect at that edge. A counter read
returns every event of the cycles that end at least two ``clk`` cycles before
that edge, and may include later ones. A counter write removes the events of
the cycles that end at least one ``clk`` cycle before that edge, and every later
event is counted.

Resets
------

Both resets are taken through two-flop synchronisers in their own clock domain,
for assertion and release alike, so each takes effect at a known edge. The
internal core reset is active from just after the second ``clk`` edge that
samples ``rst_n`` low, and ends just after the second edge that samples it high.
The same holds for ``cfg_rst_n`` and ``cfg_clk``.

Core reset
~~~~~~~~~~

Let ``A`` be the first edge that samples ``rst_n`` low and ``E`` the first edge
that samples it high again.

* ``req_ready`` and ``bnd_valid`` are low from just after edge ``A+1`` until just
  after edge ``E+1``.
* Requests accepted at or before edge ``A+1`` whose bundles have not transferred
  by edge ``A+1`` are discarded and never offered.
* Result beats sampled at or before edge ``A+1`` are written. Beats sampled from
  edge ``A+2`` to edge ``E+1`` are ignored. Beats from edge ``E+2`` on are
  written.
* The first request can be accepted at edge ``E+2``.
* ``CTRL``, ``AGE_LIMIT``, ``OFFSET`` and the counters return to their reset
  values, and every age count becomes 0.
  The register file contents are kept.
* The control port is not reset by ``rst_n``. An access whose acknowledge had
  already been given is unaffected. An access that had not started in the core
  waits and is performed on the reset values, at edge ``E+18`` at the
  earliest, since the core performs no access until 16 edges after its reset
  ends.

Control reset
~~~~~~~~~~~~~

Let ``A`` and ``E`` be the ``cfg_clk`` edges defined as above for
``cfg_rst_n``.

* ``cfg_ack`` is low from just after edge ``A+1`` until an access completes after
  the reset.
* An access in progress is abandoned. Whether its write was performed is not
  defined. The core side sees its request fall and lowers its acknowledge.
* The first access is taken at edge ``E+2`` or at the first later edge at which
  the core's acknowledge of an abandoned access is seen low.
* Only the ``cfg_clk`` side returns to idle. The registers, the core and the
  register file are unaffected.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 3 ``clk`` edges, and ``cfg_rst_n`` for at
least 3 ``cfg_clk`` edges. Two edges pass the synchroniser and one clears the
state. Both clocks must run during a reset. At power-up both resets are applied
together, each for at least its minimum length. The core side of the control
handshake has no reset and clears itself within three ``clk`` edges after the
control reset has lowered its request. Until the control reset has acted, the
request and the access held for the core are undefined, so the core performs
no access until 16 ``clk`` edges after its own reset ends. At power-up the third
``cfg_clk`` edge that samples ``cfg_rst_n`` low must therefore come before the
16th ``clk`` edge after the first one that samples ``rst_n`` high. With both
resets held for their minimum lengths from power-up, this holds when the
``cfg_clk`` period is at most six times the ``clk`` period.

Scan
----

There are 21 scan chains. Chain ``2s + c`` (``c`` = 0, 1) runs through physical
slice ``s``, chains 16 to 19 through the top's ``clk`` flops, and chain 20
through the ``cfg_clk`` flops. Each chain holds flops of one clock, and the
synchroniser flops are in no chain. ``scan_en`` also opens every clock gate.
The chains invert: a bit shifted in at ``scan_in`` comes out inverted at
``scan_out`` when the chain holds an odd number of flops. The chains are inserted
after synthesis, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unused.
