=================================================
Snoop-filter slice: specification and floorplan
=================================================

``sf_slice`` is one of the 32 address slices of a socket's snoop filter and its
ordering point. It takes coherent requests from four mesh stops, serializes at
most one per core cycle, looks the line up in an inclusive directory of 1,024
sets by 4 ways over 16 two-core clusters, and sends snoops, back-invalidates and
home-agent requests in serialization order. The block is flat, with eight
``fakeram_256x128`` macros, in ASAP7, in two speed grades on one layout:
1 GHz and 800 MHz.

The ports, the register map and everything a testbench needs to judge the block
from outside are in the interface specification (*Snoop-filter slice: interface
specification*). This document gives the function, the pipeline, the tables, the
clocking and the floorplan, and derives the main sizes and margins.

Directory
=========

Addresses and sets
------------------

A request carries a 52-bit physical address. The line address is address
[51:6] (46 bits). The set is line address [9:0] (address [15:6]) and the tag is
address [51:16] (36 bits). The bank is set [1:0] and the row in the bank's
macros is set [9:2].

Way format
----------

Each way is a 64-bit codeword: 57 data bits and 7 check bits.

=========  ======  ==================================================
bits       field   meaning
=========  ======  ==================================================
[35:0]     tag     address [51:16]
[37:36]    state   0 invalid (I), 1 shared (S), 2 exclusive (E), 3 poisoned
[38]       nru     not-recently-used bit, set when the way is used
[54:39]    sharer  one bit per cluster that may hold the line
[56:55]    --      reserved, written zero
[63:57]    check   SEC-DED check bits
=========  ======  ==================================================

In state E exactly one sharer bit is set. In state S one or more are set. An
invalid or poisoned way is written with every data field zero except the state.

Error correction
----------------

The code is an extended Hamming code over the 57 data bits. Data bit ``i``
(0 to 56) is given the column ``h(i)``, which is the ``i``-th number, in
increasing order, of the numbers from 3 to 63 that are not powers of two
(3, 5, 6, 7, 9, 10, ...). Check bit ``j`` (0 to 5) is the XOR of every data
bit whose column has bit ``j`` set. Check bit 6 makes the parity of all 64
bits even.

On a read the syndrome ``s`` is the recomputed check bits 0 to 5 XOR the stored
ones, and ``p`` is the parity of all 64 stored bits.

- ``s = 0`` and ``p = 0``: no error.
- ``p = 1``: a single-bit error. It lies in data bit ``i`` with ``h(i) = s``,
  in check bit ``j`` when ``s`` is ``2^j``, or in check bit 6 when ``s = 0``.
  The way is corrected.
- ``p = 0`` and ``s != 0``: an uncorrectable error.

A corrected way is logged and scrubbed by the serialization's own write. A way
with an uncorrectable error cannot be trusted for its tag either, so it is
rewritten in state 3 (poisoned) with good check bits. A poisoned way never
matches a lookup, is never allocated or evicted, and sets the sticky fatal
status bit. The line that it held loses its directory record. Its holders are
not back-invalidated, so the coherence of that line is not recovered, and
system software must treat the fatal status as a machine check.

Rebanking
---------

The directory was planned on four 256x256 macros, one per bank with four ways.
That macro is withdrawn, and each bank is now two 256x128 macros read in
parallel. Way ``w`` of bank ``b`` is in macro ``2b + (w >> 1)`` at bits
``64(w & 1) + 63 : 64(w & 1)``, in the same row as before. Sets, ways and
replacement are unchanged, and the full map is in *Rebanking note*.

The macro has no write mask, so a write rewrites both ways of a macro. A
serialization writes only the macros of its bank that hold a way which
changes, was corrected or was poisoned, or the way that an armed error
injection selects (*Macro clock gates*). A corrected way is thereby scrubbed.

Protocol
========

Requests
--------

=============  ======  ===================================================
request        code    meaning
=============  ======  ===================================================
RD_SHARED      0       read for a shared copy
RD_UNIQUE      1       read for an exclusive copy
CLEAN_EVICT    2       the requester dropped a clean copy
DIRTY_EVICT    3       the requester writes back and drops its copy
=============  ======  ===================================================

Codes 4 to 15 are illegal. Such a request is consumed in serialization order,
changes nothing, sends nothing and is logged as a protocol error.

In the tables below the *holders* are the sharer bits of the way that hits,
*requester* is the requester's cluster bit and *others* is holders without the
requester.

Outcome table
-------------

============  ===============================  =================================================  ====================  ==========================
request       directory                        directory after                                    message               tracker entry
============  ===============================  =================================================  ====================  ==========================
RD_SHARED     miss                             allocated way: E, requester alone                  home READ_SHARED      waits for home completion
RD_SHARED     hit, others set                  S, holders plus requester                          SNP_SHARED to others  waits for the others' acks
RD_SHARED     hit, requester only holder       unchanged (refill)                                 home READ_SHARED      waits for home completion
RD_UNIQUE     miss                             allocated way: E, requester alone                  home READ_UNIQUE      waits for home completion
RD_UNIQUE     hit, others set                  E, requester alone                                 SNP_INV to others     waits for the others' acks
RD_UNIQUE     hit, requester only holder       E, requester alone (refill)                        home READ_UNIQUE      waits for home completion
CLEAN_EVICT   hit, requester holds             requester cleared, invalid when no holder is left  none                  none
CLEAN_EVICT   miss, or requester not a holder  unchanged                                          none                  none
DIRTY_EVICT   hit, requester holds             requester cleared, invalid when no holder is left  home WRITE_BACK       waits for home completion
DIRTY_EVICT   miss, or requester not a holder  unchanged                                          none                  none
illegal code  any                              unchanged, protocol error logged                   none                  none
============  ===============================  =================================================  ====================  ==========================

A hit whose only holder is the requester means that the cluster dropped a clean
copy without a CLEAN_EVICT. The data must then come from the home agent, so we
treat it as a miss that needs no allocation (a refill). An eviction that the
cluster sent before the read cannot still be waiting at that point, because all
requests of one cluster enter through one port and serialize in the order
accepted (see *Ordering*). Home reads are sent on misses and refills, and by a
snoop's entry when no snooped cluster had the data (see below).

An eviction that misses or comes from a cluster that is not a holder is a
legal race with an SNP_INV or BACK_INV that already removed the cluster, so it
is not an error. Any modified data of that cluster was written back through the
entry of that message, so a DIRTY_EVICT in that case sends no write-back, which
could otherwise overwrite newer data of a later owner.

An SNP_SHARED leaves the snooped cluster a holder. If that cluster's eviction
was already waiting, it serializes once the snoop's entry has freed, still finds
the cluster a holder and acts as the outcome table says: the cluster is cleared,
and a DIRTY_EVICT takes a tracker entry and sends a WRITE_BACK naming the
cluster. The directory keeps no dirty state, so the slice cannot tell this
eviction from one sent after the snoop, and we keep the write-back. The home
agent then takes the same data from the cluster twice, once for the snoop's
entry and once for the eviction. The second copy is never stale. Another
cluster can only become owner through an SNP_INV to this cluster, after which
the eviction changes nothing, and the eviction's own entry blocks the line until
its write-back has completed.

Data and acknowledgements
-------------------------

The slice does not carry data, but it orders every movement of data to and from
memory through its home port. A snooped or back-invalidated cluster answers with
one of three acknowledgements, which the response channels may combine per type:

- ACK: the cluster held the line. A snooped cluster passed its copy to the
  requester, and keeps a clean shared copy after SNP_SHARED or invalidates after
  SNP_INV. A back-invalidated cluster dropped a clean copy.
- ACK_NO_DATA: the cluster no longer held the line, because it dropped a clean
  copy silently or its CLEAN_EVICT is still waiting. It passed nothing.
- ACK_DIRTY: the cluster held modified data, in its cache or in the write-back
  buffer of its waiting DIRTY_EVICT. A snooped cluster also passed the data to
  the requester. The cluster keeps the data until the home agent has taken it.
  Only an exclusive owner can be dirty, so at most one cluster of an entry sends
  it, once, and names itself. From release 1.1 a second ACK_DIRTY to an entry is
  counted and logged as a protocol error, and the entry acts as it would with
  one. From release 1.4 an ACK_DIRTY that names no cluster is counted and logged
  the same way, and the entry takes it as an ACK with an empty mask. The
  *Snoop-filter slice: interface specification* (sections "Second dirty
  acknowledgement" and "ACK_DIRTY without a cluster") gives the cases and the
  cluster that the write-back names.

When an entry's last pending cluster has acknowledged, the entry acts on what
the acknowledgements said:

==================  ===========================  ====================================================
entry               acknowledgements             next
==================  ===========================  ====================================================
snoop (tracker)     one ACK_DIRTY                home WRITE_BACK naming the dirty cluster, then waits
                                                 for the home completion
snoop (tracker)     only ACK_NO_DATA             home READ_SHARED or READ_UNIQUE for the requester, as
                                                 a miss would send, then waits for the home completion
snoop (tracker)     any other mix                frees
eviction            one ACK_DIRTY                home WRITE_BACK of the victim naming the dirty
                                                 cluster, then waits for the home completion
eviction            no ACK_DIRTY                 frees
==================  ===========================  ====================================================

An ACK_DIRTY that names no cluster counts as an ACK in this table. The entry
keeps its line blocked through the second wait, so a later request
for that line reaches the home agent only after the write-back has completed,
and a requester always has its data when its entry frees. A shared copy is
always clean, which is why a modified owner's data is written back on
SNP_SHARED as well. On SNP_INV the data passes to the new owner, and the
write-back only refreshes memory.

The slice relies on the clusters and the home agent as follows, and the model
check assumes the same:

- The home agent answers a WRITE_BACK by taking the data from the cluster that
  the request names, and a read by sending memory's data to the requester. It
  sends the home completion only after that, because the entry's line is open
  to the next request as soon as the entry frees.
- A snooped cluster sends its last acknowledgement only once the requester
  holds the data that the cluster passed.
- A cluster answers snoops and back-invalidates from its write-back buffer while
  its own DIRTY_EVICT waits. It keeps the buffer until the home agent has taken
  the data for every WRITE_BACK that names it for that line: one for each entry
  that it answered with ACK_DIRTY, and one for the DIRTY_EVICT itself unless it
  answered an SNP_INV or BACK_INV of the line first. After an SNP_SHARED that
  makes two write-backs of the same data.

Every serialized hit of a legal request that leaves the way valid sets its nru
bit, evictions from a cluster that is not a holder included, and so does an
allocation. When that leaves all four nru bits of the set at 1, the other three
are cleared. A way that becomes invalid is written with nru 0.

The directory is written only when the set's contents change or a way was
corrected or poisoned. If two valid ways ever hold one tag, which only a fault
can cause, the lower-numbered way is taken as the hit.

Allocation and eviction
-----------------------

A miss of RD_SHARED or RD_UNIQUE allocates a way among the *allocatable* ways:
enabled in the way mask as it stands in the serialization cycle, not poisoned,
and not held by a tracker entry. The lowest-numbered invalid allocatable way is
taken first. Otherwise the victim is the lowest-numbered allocatable way with nru
0, or the lowest-numbered allocatable way when all have nru 1.

A valid victim always has holders. It takes an eviction entry, which holds its
line and a pending mask equal to its sharers, and a back-invalidate (BACK_INV)
goes to those sharers on the ordered network, in the same serialization as the
miss. The eviction entry frees when every pending cluster has acknowledged, or,
when one of them acknowledged modified data, once the write-back that the entry
then sends has completed. A victim with no holder can only follow a fault, and
it is dropped without a message.

Tracker entries
---------------

A tracker entry holds the line, the set and way it holds (if any), its phase
(waiting for acknowledgements or for a home completion), a pending cluster mask,
and the requester's cluster, tag and opcode for a home read that a snoop may
still need. An entry holds its way when the way still contains its line after
the serialization: reads (hits and misses) always, and a DIRTY_EVICT only when
other holders remain. A held way is never chosen as a victim, so a line is
never back-invalidated while its own fill or snoop is in flight.

An entry that waits for acknowledgements frees when its pending mask is empty,
unless its acknowledgements call for a write-back or a home read, in which case
it sends that request and waits for the home completion. An entry that waits for
the home agent frees on the home completion. Free entries are taken lowest
number first.

Home port
---------

Two kinds of request share the home port: those of serializations, which wait in
the home queue in serialization order, and an entry's own request after its
acknowledgements. Entries that want to send are chosen one at a time into a
register of their own, round robin over the entry numbers 0 to 39 from the one
after the entry chosen last, tracker and eviction entries alike. The output
register takes the entry's request first. Once it has done so while the queue
held a request, the queue's head goes next if it still waits. While both wait,
the port therefore alternates between entries and serializations. Serializations
that need a place in a full queue block on it and park, as with any full
resource.

Both waits are bounded in home-port transfers, whatever the traffic. We count
the transfers from the cycle in which the request starts to wait, including the
one already presented then. With ``T`` entries (``TRACKER_ENTRIES`` + 8, so 40):

- A request of a serialization has at most three others of serializations ahead
  of it, because the queue has four places. At most one entry's request goes
  before each of those and before its own, and one may already be presented, so
  it is taken by one of the first 9 transfers.
- An entry meets at most ``T`` - 1 other entries in the round before its turn,
  the one already in the entry register included. A request of a serialization
  can go before each of them and before its own, so it is taken by one of the
  first 2 ``T`` + 1 transfers, 81 at 40 entries.

From the second cycle after a request starts to wait until it is taken, the
output register is never left empty, so every cycle with ``home_ready`` high
takes one request. For a home agent that raises ``home_ready``
at least once in every ``N`` cycles, a serialization in stage S in cycle ``s``
therefore has its home request taken by edge ``s`` + 9 ``N`` + 2, and an entry
whose last acknowledgement is taken at edge ``e`` has its request taken by edge
``e`` + (2 ``T`` + 1) ``N`` + 3, which is ``e`` + 81 ``N`` + 3 at 40 entries.
With ``home_ready`` one cycle in four, that is 38 cycles after S and 327 cycles
after the last acknowledgement.

Blocking
--------

A request is blocked, in this order of causes, when

1. its line matches a valid tracker or eviction entry (including one being
   allocated by the serialization ahead of it);
2. it needs a way and every allocatable way of its set is held by a tracker
   entry;
3. it needs a tracker entry and none is free;
4. it needs an eviction entry (its victim is valid) and none is free;
5. it needs a slot in the ordered output queue and none is free;
6. it needs a slot in the home queue and none is free.

Illegal codes are never blocked. A blocked request has no effect.

A way-mask write that lands between a request's victim choice in E and its
serialization in S can disable the chosen victim. The request is then blocked
without parking and replays at once. A miss in a set whose enabled ways are all
poisoned finds no allocatable way and no held way, so its port replays it until
the way mask changes or a core reset. Poisoned ways set the fatal status, so
this only follows a fatal error. It stays at
the head of its port, which *parks* on the first cause that applies: a matching
entry (case 1) or the lowest-numbered entry holding a way of the set (case 2) by
number, or the resource (cases 3 to 6). The port stays parked while that entry is
valid or that resource is full, tested again in every cycle, so an entry that
frees in the blocking cycle itself is not missed. A parked port is woken in the
first cycle in which its condition no longer holds, and the arbiter serves woken
ports first.

Why each block is needed:

- Line match: the directory record and the entry would otherwise disagree (two
  fills of one line, or a request racing a back-invalidate of its own line).
- Held ways: design-review finding O6.
- Resources: the pipeline never stalls, so a request that cannot complete is
  dropped and replayed rather than held in stage S.

Ordering
--------

Every request of one cluster must enter through one port, which the chip's
mesh fixes for each cluster (*Integration notes*). Requests from one port
serialize in the order in which they were accepted, whatever blocks them: a
blocked head parks with every later request of its port behind it. A cluster's
eviction therefore serializes before its own later read of the line, and the
outcome table relies on that. Requests from different ports, and so from
different clusters, serialize in the order that arbitration and blocking give. The ordered network carries snoops and back-invalidates in
serialization order, and the home port carries the home requests of
serializations in serialization order. A miss that evicts sends its
back-invalidate on the ordered network and its home read on the home port in the
same serialization. An entry's own home request (a write-back or a read after
its acknowledgements) may pass queued requests of serializations. Those are
always for other lines, because the entry still blocks its own.

Throughput
----------

Tracker occupancy is about 29 cycles: issue two cycles after S, the response
24 cycles later, and two cycles to apply it and free the entry. At 0.75 requests
per cycle, with about nine in ten requests taking an entry, 0.675 entries are
taken per cycle and about 0.675 x 29 = 19.6 of the 32 entries are busy. Eight
eviction entries, each also busy about 29 cycles, carry 8 / 29 = 0.28 evictions
per cycle, so the rate of 0.75 holds while at most 37% of requests evict a held
victim.

An entry with a second wait is busy about 58 cycles: about 27 to its last
acknowledgement, three to the home port when it is free, the home completion 24
cycles after that, and two to free. With a share ``d`` of dirty victims, the
eight eviction entries carry 8 / (29 + 29 d) evictions per cycle, so the rate of
0.75 holds while at most 10.7 / (29 + 29 d) of requests evict:

==============================  =====  =====  =====
dirty share of victims ``d``    0      0.5    1
==============================  =====  =====  =====
evictions per cycle carried     0.28   0.18   0.14
largest evicting share at 0.75  36.8%  24.5%  18.4%
==============================  =====  =====  =====

Tracker entries with a second wait cost the same. With a share ``f`` of tracker
entries waiting twice, 0.675 x 29 x (1 + f) entries are busy, which stays
within 32 while ``f`` is at most 63%. Two thirds would need 0.675 x 48.3 = 32.6.

The bench figures below are those of the RTL in Verilator, as sign-off runs
it. Its ``FIGURE`` lines give the rate and the evicting share. The number of
victims and of dirty ones come from the summary line that each run prints.

- The sustained workload (``workload``) serializes 917 requests per 1,000
  cycles, with 16% of requests evicting and 307 of its 1,500 victims (20%)
  dirty. That is under the 18.4% that holds even with every victim dirty, so
  its rate holds at any dirty share.
- The 8,192-line run (``evict_bound``) serializes 538 requests per 1,000 cycles,
  with 39% of requests evicting and 464 of its 2,115 victims (22%) dirty. By
  the count above the eight eviction entries then carry 8 / (29 + 29 x 0.22) =
  0.226 evictions per cycle, which limits the rate to 0.226 / 0.393 = 0.58,
  against the 0.54 measured.

Pipeline
========

=======  ==========  ===============================================================
stage    cycle       work
=======  ==========  ===============================================================
port     0           request written into its port FIFO
A        1           arbitration over the four port heads
R        2           macro address and chip enable, CAM compare and held-way mask
                     from registered entries
C        3           macro read data, merge from W by set compare
E        4           correction of four ways, tag compare, victim choice, merge from W
S        5           serialization: block check, outcome, allocation, new ways and
                     check bits, free-entry pick
W        6           macro write, entry write, message into the ordered or home queue
O        7           ``ord_valid`` with the message, when a credit is held
=======  ==========  ===============================================================

Cycles are counted from the cycle in which the request is offered with its
ready high (cycle 0), at whose end it is written into the FIFO. A request with
an empty FIFO and a held credit is on the ordered network in cycle 7, one cycle
under the limit of 8. The interface specification counts the same path by edges.

- The pipeline never stalls. A request blocked in S is dropped, its port's read
  pointer rewinds to it, and the younger requests of the same port in A to E
  are cancelled. The port's FIFO keeps every entry until its request
  serializes.
- Stage A grants one port head per cycle among the *eligible* heads: a head
  that is not parked, whose bank is not the bank in stage S and whose set is
  not the set in stage R. Woken ports go first. Within that group the search
  starts at the port after the last one granted and goes up in port number,
  wrapping from 3 to 0. The pointer moves only on a grant and starts at port 0
  after a core reset. A parked port is not eligible, so it takes no arbitration
  slot while it waits.
- The arbiter never issues a request whose bank equals the bank in stage S,
  because that bank is written in W while the new request would read it in R.
- The arbiter never issues a request whose set equals the set in stage R. Two
  requests to one set are then at least two stages apart, and every update that
  a request has not read from the macro is in the registered W stage while the
  request is in C or E. Both merges take all four ways from the W register by
  set compare, so no path runs from the live S stage into another stage.
- The 46-bit line compare against all 40 entries is done in R from registered
  entries. In every stage from R to E the match vector loses the bits of entries
  that free in that cycle, and then gains the bits of allocations in W whose line
  matches.
  Stage S only ORs a 40-bit vector. The held-way mask of the set is kept the
  same way.
- Stage S checks the victim against the way mask as it stands in that cycle.
- Stage S takes the tracker entry, eviction entry and queue slots that the
  serialization in W has just taken off what is free, because W's allocations
  reach the tables only at the end of W.
- In stage S the match and held-way vectors keep the bits of entries that free
  in that cycle. A request that finds every way of its set held then parks on the
  lowest holding entry even if it frees in that cycle, and wakes in the next one.
  Parked ports test the registered tables and queues without W's allocation, so
  a port can wake a cycle early and only replays.
- The home queue holds four requests of serializations, its output register
  included. An entry's own home request is picked from the registered entry
  flags into a register of its own, in front of the output register. The round
  robin starts from a registered mask of the entries after the one chosen last,
  and the output register alternates between that register and the queue head.
  None of this is on a path of stage S.

Reset and initialization
========================

Each reset is synchronous to its clock and passes through a two-stage pipeline
before it reaches the registers, because ASAP7 scan flip-flops have no
asynchronous reset. The first stage of each pipeline is the only flip-flop that
is not a scan flip-flop. In test mode the pipeline is bypassed so that the reset
pin controls the registers directly.

After the core reset ends, ``sf_init`` writes every row of every macro with four
invalid ways and good check bits, one row per cycle in all eight macros, for
256 cycles. The request ports stay not ready until it ends.

The request-port enables (``CTRL``) reset to 0 under either reset, power-on
included, and software sets them after every reset. The ports then open once
``sf_init`` has ended. A single rule for both resets means that no order or
overlap of the two can open the ports while old responses may still arrive, or
leave them closed after software has set them.

- Power-on: both resets are asserted, in either order of release. Software sets
  ``CTRL`` when it likes, since nothing is in flight.
- Core reset alone: clears the pipeline, FIFOs, tracker, eviction buffer, queues
  and logs, reruns ``sf_init``, resets the credit counter to ``ORD_CREDITS`` and
  clears ``CTRL``. Software sets ``CTRL`` again once the home agent and the
  ordered network have drained. Responses to entries that are not pending are
  dropped and logged. The credit counter saturates at ``ORD_CREDITS``, so
  credits of messages sent before the reset are absorbed. The AXI-domain
  registers go on answering.
- AXI reset alone: the control registers return to their reset values, so the
  request ports close until software sets ``CTRL`` again, and every way is
  enabled. Requests already accepted still serialize, and the response channels
  and the home port go on. The AXI slave accepts no transfer during the reset.
  The logs and counters belong to the core clock domain and are kept.

The AXI slave takes no access to a core-domain register while the core reset
lasts. It samples ``rst_n`` at its own clock edges and holds the handshakes of
core-domain offsets while that sample is low. A write to a core-domain register
reaches the core as a one-cycle pulse, and the slave sends it only when the core
reset pipeline's first stage is low in the cycle before the pulse. The pulse
then falls in a cycle in which the core registers are out of reset, so a write
that the reset would drop waits and acts after it, and its write response waits
with it. The exact cycles are in the interface specification.

After a core reset alone the directory is empty, but the clusters' caches are
not touched by it. The filter would then miss lines that clusters still hold,
and two clusters could own one line. Before software sets ``CTRL`` after a core
reset, every cluster must therefore have been reset as well, or have invalidated
its copies of this slice's lines. Modified data that was not written back before
the reset is lost. A DIRTY_EVICT after the reset misses and writes nothing back,
because its write-back could overwrite data of an owner that the new directory
knows.

The detailed timing of each reset at the ports is in the interface
specification.

Clocks and modes
================

===========  =========  =========  =======  ======================================
clock        800 MHz    1 GHz      source   registers
===========  =========  =========  =======  ======================================
``clk``      1.25 ns    1.0 ns     port     everything but the AXI slave
``axi_clk``  2.5 ns     2.0 ns     port     AXI slave and control registers
===========  =========  =========  =======  ======================================

The block comes in two speed grades on one layout. The layout is closed at
1 GHz, the faster grade, and signed off at both periods. Every cycle at the
ports is the same in both grades. The functional constraints take the period
of ``clk`` in ps from ``SF_CLK_PERIOD_PS`` and give every port budget as a
share of it.

``axi_clk`` is divided outside the block from the source of ``clk`` and rises
with every second ``clk`` edge. Both are clock ports, and paths between them are
timed as synchronous. The control registers reach the core domain as levels. The
logs and counters stay in the core domain, where their events happen, and the
AXI slave reads them as levels, so a one-cycle event is never lost at the 2:1
crossing (design-review L5). A control write that must act once in the core
domain (the error-injection arm) is turned into a single-cycle pulse there by
edge detection.

========  =============  ===============  ====================
mode      ``scan_en``    ``test_mode``    clocks
========  =============  ===============  ====================
func      0              0                grade's, as above
shift     1              1                100 MHz both
========  =============  ===============  ====================

Every flip-flop but the reset pipelines' first stages is a scan flip-flop, in 16
chains, with the ``axi_clk`` flip-flops on their own chain. Clock gates are the
kit's ICG cell behind ``sf_clock_gate``, with its test enable on ``scan_en``.
The port FIFOs, the tracker and eviction entries and the queues are written
through clock gates, and each directory macro is clocked through a gate of its
own.

The registers of ``clk`` hang on one balanced tree, built to 30 ps of skew. The
macros and the north-edge registers are taken off it and hung on branches of
their own. The ``ord_*`` output registers are clocked 90 ps before the
registers' mean and the ``ord_credit`` register 40 ps before it, for the north
budget below. The eight macros are clocked 80 ps before the mean at SS, all
four banks alike, within 20 ps once routed. Their branches are tuned on
placement estimates at the tree, and the long wires along the top edge come
out of routing faster than estimated, more for the banks furthest from the
root (release 1.3: 27 ps of spread, bank 3 earliest). The routed ECO therefore
changes the branch cells of any macro more than 8 ps before the latest one
from SLVT to LVT, the cells nearest the macro first, which keeps every
footprint and wire. The compact tile (*Compact tile*) tunes its branches on
estimates from the extraction rules, which follow the routed wires, and
evens the macros with the same swaps at the tree, once the branch cells are
legalized, so that the window holds before routing and the routed trim is
left with little or nothing to do. The address
and write data reach a macro from registers of the tree, and with the macro's
50 ps of hold at every corner they would need about five hold buffers per input
in the channels, where the pins are. They have over 300 ps of setup slack, so
the early clock takes 80 ps of it and leaves their hold met without buffers.
The read data run from the macro to the lookup's code registers ahead of the
tag compare. The early clock gives them 80 ps more setup and takes 80 ps of
their hold, of which they keep over 90 ps at every corner.

Macro clock gates
-----------------

The macro's timing view charges the energy of its clock pin on every edge,
whether ``ce_in`` is high or not, and in release 1.1 that was 17.2 of the
block's 56.7 mW. Each macro's clock therefore runs only in the cycles in which
that macro is read, written or initialized:

- A read in stage R opens both macros of its bank.
- A write in stage W opens only the macros whose ways change, were corrected
  or were poisoned. Stage W already wrote a bank only when one of these held.
- An armed error injection also opens the macro of its way (``INJ_CTRL``), so
  that the injection is used up only by the write that stores its flipped
  bits. Without that, a CLEAN_EVICT that changes way 0 while the injection is
  armed for way 2 would use it up unstored. A later read of the set would find
  no error, while a request right behind it, merged from W, would log one.
- Initialization opens all eight macros for its 256 cycles.

The gate's enable is the macro's chip enable, so the macro sees the same
``ce_in``, ``we_in`` and address as before in every cycle in which it is
clocked, and no cycle of the function changes. With ``scan_en`` high the gates
are open, as for the other gates.

The gate is the kit's x1 ICG, whose drive can't take a macro's clock pin
(25 fF and the channel's wire give about 150 ps and a 310 ps slew at SS,
over the macro's 227 ps limit). A clock buffer follows each gate, and both
stand at the top of the bank's channel beside the clock pins. The gate's clock
comes from a node near the root of the tree, through up to five small buffers,
chosen so that the macro's pin stays 80 ps before the registers' mean at SS
with the gate and its buffer in the branch. The enable is timed at SS against
the gate's own setup, at the gate's early clock; it comes from stage R's and
stage W's registers and from the initialization counter. In route_7 it had
+421 ps of setup at SS and +196 ps of hold at FF, and the macros' address
+379 ps of setup and their inputs +92 ps of hold.

Each macro is clocked in at most a quarter of the cycles for reads and, at the
workload's 917 requests per 1,000 cycles over four banks, in about a quarter
for writes, so the gates save at least half of the clock pins' energy. Most of
that saving comes from the view's charge for a deselected clock edge: a macro
whose deselected clock costs less would gain less.

Scan chains
-----------

The chains are stitched twice. Placement stitches them by location in fifteen
stripes of equal count, so that the placer sees their wires. Once the tree is
built, each chain is stitched again within the same flip-flops' stripe, leaf
by leaf, from the leaf whose clock arrives latest to the earliest, and within
a leaf from the latest flip-flop to the earliest. A stage then never captures
later than the stage before it launched, and a shift stage on one leaf keeps
12 to 15 ps of hold at FF before any buffer: the SDFHx1 gives 29 to 36 ps from
clock to QN, and its SI needs up to 7 ps of hold, 8 ps of uncertainty and the
derate. Stitched by location, successive stages often sat on leaves up to
50 ps apart, and release 1.0 carried 5,354 hold buffers on shift paths.

Timing budgets
==============

North edge
----------

The ordered network's ring stop samples and launches late in the cycle, so the
north ports have 65.2% of the cycle as outside delay against the clock pin
(815 ps at 800 MHz, 652 ps at 1 GHz). The output path then has what is left
after the 35 ps uncertainty and the 5% late derate for clock insertion, clock
to output, the port buffer and wire. With about 110 ps for launch, buffer and
wire:

=====================================  ==========  ==========
north output path                      800 MHz     1 GHz
=====================================  ==========  ==========
from the clock pin                     400 ps      313 ps
after the late derate                  381 ps      297 ps
insertion at the output registers      under 270   under 187
=====================================  ==========  ==========

The tree's mean insertion at SS is about 230 ps, so at 1 GHz the output
registers are clocked 90 ps before it, on branches near the root, and
sign-off lists them as clocked apart. The paths into them pay the 90 ps, and
they had 136 ps of setup at 1 GHz with the 40 ps of release 1.3. The
``ord_*`` outputs leave ungated flip-flops, changed to SLVT by the flow,
through an SLVT buffer. ``ord_credit`` is sampled by a flip-flop at the pin,
with hold delay added for the insertion, 40 ps before the mean, since its
setup from the pin has less to give. The clock ports sit in the north gap,
next to these flip-flops, so the trunk to them is short.

Stage S
-------

Of the 1,250 ps cycle, about 1,070 ps remain for logic after clock to output
(about 50 ps), setup (about 20 ps), the 35 ps uncertainty and the 5% derate;
of the 1,000 ps cycle, about 840 ps. Stage S holds the 40-bit OR of the match
vector, the resource checks, the free-entry pick and the ECC encode of four
ways. Synthesized against 1,000 ps it meets the period at the global route
without a change to the RTL.

Ports
-----

============  ==========  ======================  =====================
ports         share       outside delay, 800 MHz  outside delay, 1 GHz
============  ==========  ======================  =====================
``ord_*``     65.2%       815 ps, at the pin      652 ps, at the pin
``req*``      44.8%       560 ps                  448 ps
``rsp*``      44.8%       560 ps                  448 ps
``home_*``    40%         500 ps                  400 ps
``s_axi_*``   40%         1,000 ps of 2,500       800 ps of 2,000
others        50%         625 ps                  500 ps
============  ==========  ======================  =====================

The shares are of the delay's own clock, and the neighbours run at the same
grade.

Macros
------

The macro's clock to output is 218 ps and its setup and hold 50 ps, from the
kit's typical view only. It is derated by 10% as a typical-only view, and all
figures that rest on it are estimates. The 50 ps of hold at every corner is
met by the macros' early clock (*Clocks and modes*), without hold buffers in
the channels.

At 1 GHz the early clock and its 20 ps window stay as they are. The address
and write data lose 250 ps of setup to the shorter cycle and keep 188 ps at
SS, and the read data keep 556 ps. Hold does not depend on the period: on
release 2.0's layout the macros' inputs keep 109.5 ps at FF and the read data
94.7 ps at SS, with the macros 83 to 90 ps before the registers' mean at SS
(speed_2).

Hold margins
------------

Hold is padded only where it misses until the routed database, and there to a
margin that covers what the later readings take from it: sign-off's
extraction and flat timing in the chip. We measured both on release 1.0
rebuilt at commit ``c90e74d``, at FF in the functional mode, with
``flow/scripts/hold_margins/hold_slacks.tcl`` (the worst hold path of every
end, on a SPEF, the router's extraction or placement estimates) and
``compare.py`` beside it.

=================================================  ==========  ==========
reading at FF, ps                                  worst       per end
=================================================  ==========  ==========
router on its own extraction                       12.00
sign-off                                           10.76
sign-off less router, 2,000 worst ends                         mean -0.40,
                                                               1% -1.36,
                                                               worst -2.58
router's timer on sign-off's SPEF, less sign-off               within 0.17
=================================================  ==========  ==========

The whole difference is in the extraction: sign-off's gives the nets a median
16% less capacitance and 2% more resistance from the same rules. At SS
sign-off reads up to 4.4 ps worse, but no SS end has less than 23 ps.

Placement estimates against the routed wires (before the routed repair),
estimate less routed, in ps:

=============================  =====  ======  ======  ======
ends under 30 ps               count  mean    99%     most
=============================  =====  ======  ======  ======
scan shift (``SI``)            7,611  -0.40   3.43    25.05
other register to register     305    -0.84   3.59    23.28
from input ports               2,029  5.47    21.88   24.64
=============================  =====  ======  ======  ======

The input ports read far better on estimates, because their long nets from
the west pins run on upper layers that the estimate prices at the average
layer RC. No margin at the tree fits them and the register ends alike, so the
tree pads only misses and every end is read again on the routed database.

Flat timing in the chip sees the chip's clock at the pins. We drove both clock
pins through a BUFx12f with 0 to 130 fF of wire (7 to 80 ps of slew, against
sign-off's 21.7 ps) and put 200 or 400 ps of chip insertion ahead of them at
the 5% derate. With common-path pessimism removal (CPPR) no internal end moved
by more than 0.6 ps, and the worst shift and other internal ends stayed at
12.00 and 15.71 ps. Without CPPR they lose 23 to 27 ps, which no margin would
cover. The 4 to 6 ps that release 1.1's margin of 12 ps allowed for flat timing
was an estimate, and is not borne out.

==========================================  ==========  ==================================
repair                                      margin, ps  made of
==========================================  ==========  ==================================
clock tree, placement estimates             0           misses only
global route                                -1          misses only
routed database, router's extraction        4           2.6 from sign-off's extraction,
                                                        0.6 for flat timing in the chip
==========================================  ==========  ==================================

With 4 ps on the router's extraction, sign-off at FF keeps at least 1.4 ps and
flat timing in the chip at least 0.8 ps. Hold checks do not depend on the
period, so the margins hold for both grades, and the 1 GHz layout keeps them:
its routed ECO ended at +4.2 ps on the router's extraction and sign-off read
+2.2 ps at FF (speed_2). Each further percent of derate in the
chip takes about 2.1 ps. A shift stage on one leaf has 12 to 15 ps before any
buffer (*Scan chains*), so it needs none at this margin.

Floorplan
=========

This section describes release 2.0's tile. The compact tile of release 3.0
keeps its structure in a smaller outline (*Compact tile*).

The outline is a rectangle whose width is 1.6 times its height, sized for 54%
utilization of cells and macros after the first synthesis. With 11,240 um2 of
macros and about 6,500 um2 of cells that is about 229 um by 143 um. At the RTL
freeze the synthesized cells and macros took 15,618 um2, which gave a die of
220.266 by 137.666 um and a core of 215.946 by 133.920 um, 2.16 um inside it.
That outline is now fixed in the flow's settings, so that an RTL patch or an
ECO moves no pin, supply site or LEF edge. The floorplan stops when the
synthesized area would fill more than 55% of the core, one point over the
freeze, because the routed block closed at 59% of the core after the tree and
the repairs, with little routing margin left under the central gap.

- The macros form a band along the north edge, flush with the core's west, east
  and north edges, one bank per pair. In each pair the low macro is mirrored
  (pins east) and the high macro is not (pins west), so both face an 11 um
  channel and a pair is 2 x 16.72 + 11 = 44.44 um wide. Banks 0 and 1 sit west
  and banks 2 and 3 east of a central gap of at least 30 um. The band is at
  least 4 x 44.44 + 30 = 207.8 um wide, which fits the outline down to 3,600 um2
  of cells.
- Rows in the channels are shorter than the tap spacing needs, so the floorplan
  places a tap in every short row segment.
- The top of each channel holds the bank's two macro clock gates, each with
  its clock buffer, beside the macros' clock pins (*Macro clock gates*).
- The gap holds the ordered output queue, the credit counter, the north pins and
  the clock ports. Nothing else is on the north edge.
- The logic band below holds, from west to east, the request FIFOs, arbiter,
  lookup and serialization, tracker and CAM, eviction buffer and response input.
  The home queue and AXI slave sit against the south edge.
- Request pins use the west edge below the band on M4 and over it on M6.
  Response pins use the east edge below the band. Home, AXI, reset and test pins
  are on the south edge.
- Spare cells stand in 28 clusters over the logic band and the gap, and none
  in the channels or the strips under the band (*Spare cells*).
- Signals route on M2 to M7. M8 and M9 carry only the power mesh. The macros
  connect through M5 straps over their M4 supply pins, and narrow M7 straps
  5.4 um apart over each macro join the core's M6 straps to the mesh, since
  the core's M7 pitch of 21.6 um leaves some macros without an M7 strap of a
  rail.

Compact tile
============

The next chip places its slices in a smaller tile, so the block has a second
layout of the same netlist: 1.6:1 at 62% starting utilization. The pins keep
their edges, layers and order, the budgets of both grades are the same, and
the function is the same cycle for cycle. Release 2.0's tile keeps its
outline and floorplan beside it, and both are laid out by the same scripts,
each tile with its settings in ``flow/tiles``.

Outline
-------

The synthesized cells and macros take 15,736.9 um2 as the floorplan measures
them, so 62% needs a core of at most 25,382 um2. With release 2.0's rules
(2.16 um margins on the west, east and south, the die's height from its
width at 1.6:1, the core on whole sites of 0.054 um and rows of 0.27 um),
3,756 sites by 463 rows give a core of 202.824 by 125.010 um (62.07%) and a
die of 207.144 by 129.465 um, 26,818 um2. A 464th row would take the share to
61.93%, under the target, and one site pair more would give a die of 26,832 um2,
over the specification's first bound of 26,830. Since release 3.1 the
specification fixes this outline: a die of 26,817 to 26,819 um2, 207.14 to
207.15 um wide.

Band and gap
------------

The band keeps release 2.0's pairs: two 16.72 um macros facing an 11 um
channel, 44.44 um a pair. A pair's channel carries about 530 nets upright, and
its 11 um give about 565 tracks after the router's reserve, so narrower
channels would not route (at 9.77 um, which a 30 um gap would need, about
500). Four pairs take 177.76 um of the 202.824 um core, and the gap is the rest,
25.06 um. What the gap must hold sets its least width:

- the 90 ordered-network ports and the two clocks on M5, five tracks apart, with
  a micron at each end: 22.6 um,
- the strip of 91 north registers and their 89 port buffers, about 50 um2 in
  twelve rows (3.24 um), which at 70% need 22 um.

So the gap's least width is 22.6 um for this tile (``BAND_GAP_MIN``), against
release 2.0's 30 um, which had room to spare.

The core's top edge does not put the macros' M4 pins on M4 tracks here, so the
band's lower edge is the highest one that does: 43.152 um, with the macros'
top 0.018 um under the core's top. The logic band under the macros is then
41.0 um tall, against 49.9 um in release 2.0's tile.

In release 2.0's tile the gap is a region of the ordered output queue, which
legalization keeps other cells out of, and it stands 7% full. Here the band
under the macros would hold 65% of its area in cells with the gap kept so, and
the global route overflowed in the band's middle (*compact_2*). The queue's
region is therefore the 16.2 um under the register strip, where its 140 um2
stand 34% full beside the registers they feed. The 64.6 um of gap below the
queue take logic at no more than 30% of their area, about 490 um2: opened in
full they filled to half and overflowed at the gap's mouth, since the macros on
both sides block M1 to M4 and every wire of those cells leaves through the
gap's foot. The cap steers the global placer only. With it the band stands
62% full and the route has no overflow (*compact_4*).

The placement density target is 0.60, since the placed cells and taps fill
about 63% of the band and the gap's share. Regions, strips under the pairs and
channel keep-outs are release 2.0's, drawn from this band.

Mesh and bumps
--------------

Release 2.0's mesh (M9 pairs 21.6 um apart from 9.273 um into the core) would
leave bank 2's and bank 3's high macros without a VSS strap over them on this
core. A pair of 2 um straps and a 1 um space is 5 um wide, and a macro is
16.72 um, so a pair fits over every macro when the pairs stand at half a
macro pair's width, 22.22 um, in step with the band. Nine pairs symmetric about
the die's vertical centre line start with the first VSS strap 11.032 um into the
core and leave every pair at least 1.6 um inside its macro's edges. M8 keeps
the 21.6 um pitch, with six pairs symmetric about the die's horizontal centre
line (7.072 um into the core).

The bump sites follow release 2.0's rule on this mesh: every second M9 pair of
a rail, the rails alternating, so the columns stand 44.44 um apart, and rows
43.2 um apart, 10.8 and 32.4 um either side of the band's centre. Nine pairs
give VDD five columns and VSS four, so VDD has 15 bumps and VSS 12. The
farthest macro lies 24.6 um from a VDD bump and 29.9 um from a VSS bump,
within the 30.5 um half-diagonal of release 2.0's array. ``make bump-sources``
writes the table from the tile's floorplan and stops on a macro without a
strap of each rail over it or out of that reach. The tile draws about 13%
more power per area than release 2.0's.

Clock
-----

The structure is release 2.0's: the macros' gated branches at the top of the
channels, the north registers' own branches near the root, the ``axi_clk``
tree. The tree is shorter here: at the tree its mean insertion at SS was
estimated at 211 ps against release 2.0's 256 ps, and routed it is 207 ps
against 245 ps. The outputs need no more than 187 ps at the output registers
at 1 GHz. The output registers therefore aim at 55 ps before
the mean, against release 2.0's 90 ps, through up to one small buffer after
their tree node, since the tree's levels stand 50 ps or more apart. Clocked
75 ps before the mean, as release 2.0's aim gave here, their hold in the shift
mode, which times every core output against the mean, missed by up to 2.1 ps
at FF. The credit register aims at 30 ps before the mean, since at 40 ps it
came out of routing 51.3 ps before it, over the 50 ps port window at 1 GHz. The branches are tuned on estimates from the extraction rules and the
macros evened at the tree (*Clocks and modes*). On release 2.0's database
after the tree, bank 3's macros came 11.1 ps before bank 0's on placement
estimates, 15.6 ps on the extraction rules' estimates and 18.8 ps on the
routed wires.

Spare cells
===========

The base layers go to the mask shop ahead of the metal, so a fix found after
that must be made in metal alone, from cells that are already placed. Spare
cells stand in 28 clusters over the logic band and the central gap for that.
The clusters are sized on the fixes that we think likely, and placed so that
every logic cell has a spare of each kind within reach.

Likely fixes
------------

Item 1 is the fix that release 1.4 made. Items 2 and 3 are sketches, written
against the routed netlist with the kit's cells. Each names where it lands and
the clusters within 42 um of that place, the row pitch of the lattice below,
which is what we count as within reach of a fix.

1. *ACK_DIRTY with an empty cluster mask, fixed in release 1.4.* Release 1.3
   takes such a response as a dirty acknowledgement of cluster 0. An eviction
   entry for a clean victim then sends a WRITE_BACK naming cluster 0, which
   holds nothing, so no HOME_DONE comes and the line stays blocked. A tracker
   entry loses its requester the same way (finding E2 of the design review of
   release 1.4). We chose the outcome before the logic: the response is counted
   and logged as a second dirty acknowledgement of its channel (kind 3), and it
   reaches its entry as an ACK with an empty mask, so no entry waits on the
   error. The interface specification (section "ACK_DIRTY without a cluster")
   gives every form. Release 1.4 changes only wires on M2 to M7 and vias V1 to
   V6 of release 1.3's database, with the same cells in the same places, fill
   included.

   Two logic choices were open: a zero detect at the pins, registered in a
   spare flip-flop in the input cycle as release 1.3 sketched it, or a zero
   detect of the pin registers' mask in the apply cycle. On release 1.3's routed
   database at SS with sign-off's extraction, the apply cycle's second dirty
   term has +519.6 ps (channel 0) and +439.8 ps (channel 1) at the
   ``second_dirty_q`` registers, and the entries' dirty term has +700.7 ps and
   +804.7 ps in the same order. The mask's pin registers have +473.9 ps at
   their inputs, with the ports timed from the clock's mean arrival as sign-off
   times them.

   - The apply-cycle detect works from the pin registers' QN outputs, so it
     starts with NAND2: 10 NAND2 and 5 NOR2 a channel, 20 NAND2 against the 16
     in the four clusters nearest the response pins. It puts its four levels
     ahead of the OR and the gate, and the mask's sixteen wires, on both
     apply-cycle paths.
   - The registered detect works on the true polarity at the pins, with 10 NOR2
     and 5 NAND2 a channel, and leaves the apply-cycle paths with only the OR
     into the logging term and the gate on the dirty term. Its taps sit on the
     pin registers' D nets after their hold cells, so its register gets the
     pins' hold delay, and the ports' loads do not change.

   A metal fix can't be resized or buffered afterwards, and release 1.1's fix of
   the same kind missed setup by 56 ps until the repair buffered it. We chose
   the registered detect. Its cost is a register without reset
   (``u_rsp.mask_named_q``), which loads every cycle and is read only with an
   applied response.

   Both channels take the cells below. No delay cell was needed: the new paths
   from the pins start after the pin registers' hold cells, and the estimate
   before routing gave them 58 ps or more of hold at FF, and the routed
   database 51 ps.

   =========  =====  ======================================================
   kind       count  use
   =========  =====  ======================================================
   NOR2       22     zero detect (10 a channel), OR into each logging term
   NAND2      10     zero detect (5 a channel)
   inverter   3      after each OR, and channel 1's ungated dirty value
   OA22       2      dirty gate, one a channel
   flip-flop  2      the zero detect's register, one a channel
   =========  =====  ======================================================

   The dirty gate is an OR of the dirty register's QN and the empty flag (the
   new register's QN), made from the OA22 with each input pair joined. It
   drives the inverter that took the dirty register's QN, so every entry sees
   the gated value, and so does channel 1's check against channel 0 in the same
   cycle. Both logging terms read the dirty register behind that inverter and
   need the ungated value. Channel 0's reads it in the QN's polarity and takes
   the register's QN directly. Channel 1's reads the true value through the
   buffer that the gate now feeds, so it takes it from a new inverter on the
   register's QN.

   The spares are mapped in the order of finding E4 of the design review of
   release 1.4. The gates of the second cycle go first, each to the free spare
   nearest the net that it cuts, and then the zero detect level by level from
   the pins towards its flip-flop, which is the free one nearest the channel's
   pin registers. Mapped nearest first from the pins, the last gates, channel
   1's OR among them, would fall in the farthest cluster and cross about 40 um
   twice in the second cycle. The mapping used 39 spares in five clusters,
   ``spare_r0c10``, ``r0c12``, ``r1c11``, ``r2c10`` and ``r2c12``, each gate
   from 0.2 to 32 um from its target. The run record *Metal-only ECO: release
   1.4* has the table.

   The response pins and the mask's pin registers sit at the east edge of the
   logic band, at x about 215 um, channel 0 from y 11 to 23 um and channel 1
   from 33 to 46 um. The clusters nearest them are ``spare_r1c11``, ``r0c12``
   and ``r2c12``, then ``r0c10``, ``r2c10`` and ``r1c9``.

   The reach targets (*Lattice*) are judged on release 1.3's database. On
   release 1.4's database the free spares' reach is reported by kind and not
   judged, because the fix takes most NOR2 gates of the clusters at the
   response pins and the nearest free NOR2 then lies farther away (finding E6
   of the design review of release 1.4). There a logic cell lies up to 47.2 um
   from a free NOR2 and 37.3 um from a free OA22, and within 22.2 um of every
   other kind.
2. *A saturating ``PROTO_ERR``.* The count is specified to stop at its
   maximum, and the testbench's registers run finds that it does. Had it
   wrapped, the fix would stop the increment once the count is all ones: an AND
   of the 16 bits (eight NAND2, four NOR2, two NAND2 and one NOR2) gates the
   three increment bits (three inverters and three NOR2). That is 10 NAND2, 8
   NOR2 and 3 inverters, with no flip-flop. A count that passes all ones from
   0xFFFD or 0xFFFE in one cycle would still wrap, and holding it there too
   needs an OR on each of the 16 bits, beyond the spares. It lands at the
   core-domain logs in the south, with four clusters within reach.
3. *A one-term change of a ready or an enable, with one more state bit.* For
   example a request port's ready held low while a new bit is set. The bit's
   D, set or (bit and not clear), is one AO22 with an input on the tie-high
   cell and an inverter. Its QN goes into the ready through a NAND2 and an
   inverter, and one more inverter gives the bit itself. That is 3 inverters,
   1 NAND2, 1 AO22, 1 flip-flop and the tie-high. The other polarity takes the
   OA22, and a pulse on the edge of a control bit, as the injection arm is
   made, takes the XOR2 and a flip-flop. It lands anywhere in the band, and on
   ``axi_clk`` in the AXI slave or the control registers.

Cluster
-------

=======  =======================  =====  ==============================================
kind     cell                     count  sized by
=======  =======================  =====  ==============================================
inv      ``INVx2``                3      fix 3, and fix 2 within four clusters
nand2    ``NAND2x1``              4      fixes 1 and 2 within three clusters
nor2     ``NOR2x1``               6      fix 1 within four clusters
ao22     ``AO22x1``               1      fix 3
oa22     ``OA22x2``               1      fix 3 on the other polarity
xor2     ``XOR2x1``               1      an edge or a parity bit
buf      ``BUFx4``                1      a new wire of up to 40 um
delay    ``HB1xp67``              2      hold on a new path from the pins
dff      ``SDFHx1``, ``clk``      2      fix 1's two registers in one cluster
tiehi    ``TIEHIx1``              1      a constant one, as in fix 3
tielo    ``TIELOx1``              1      ties every input of the cluster
axidff   ``SDFHx1``, ``axi_clk``  2      in the clusters near the ``axi_clk`` logic
=======  =======================  =====  ==============================================

All are LVT. The gates are x1 or larger and the buffer x4, because a metal fix
can't resize a cell, and the 1.1 fix shows what a weak cell on a long new wire
costs. A cluster takes 2.54 um2, and with the ``axi_clk`` flip-flops the 28
clusters take 74.7 um2, about 1.4% of the cell area. Their own power is the
flip-flops' clock and the cells' leakage, about 0.1 mW, within release 1.2's
0.36 mW below the target of 46.0 mW. ``SDFHx1`` and
``HB1xp67`` are on the platform's stock dont-use list. The spare script places
them by name, as the scan swap places the scan flip-flops and the hold repair
frees the delay cells, and no other step may use them.

A ``clk`` spare can't stand in for an ``axi_clk`` bit. Equivalence compares
each register's clock, and the ``axi_clk`` flip-flops keep a chain of their
own. The clusters that take ``axi_clk`` flip-flops are chosen by query after
global placement: as few as needed, the one that reaches most first, so that
every ``axi_clk`` flip-flop lies within 21 um of one, as near as the lattice
brings a ``clk`` spare. In release 1.3 that gave five clusters and ten
flip-flops, and in release 2.0, whose ``axi_clk`` registers were placed anew,
six clusters and twelve.

Lattice
-------

The targets are 25 um (Manhattan, between cell centres) from every logic cell
to a spare of each combinational kind, and 40 um to a spare flip-flop on its
own clock. A lattice whose clusters stand ``2p`` apart along a row, with rows
``p`` apart and each row offset by ``p`` from the next, puts every point within
``p`` of a cluster (a diamond lattice). A cluster is about 5 um by 2 um, and
legalization moves its cells by up to about 1 um, so a kind's nearest cell
lies up to about 3 um from the lattice point. We take ``p`` = 20 um, which
leaves 25 - 20 - 3 = 2 um.

- The band is 216 um wide and 45 um tall. Its rows stand at its lower edge
  (0.84 um above the core), in its middle and 1.5 um under the strip, 21.3 um
  apart, with 7, 6 and 7 clusters. A cluster that would fall up to a pitch
  (20 um) outside the core is pulled onto its edge, so both tiles keep their
  corner clusters. A square grid of the same reach
  would take 11 by 3 = 33 clusters for the band, against 20.
- The gap is 38 um wide and 80 um tall above the strip, too narrow for the
  lattice. It takes five rows, 17.8 um apart, from 8 um above the band to
  1.5 um under the north registers' strip, alternately two clusters at its
  edges and one on its centre line. The lowest row stands at the edges, since
  the band's top row has a cluster under the gap's centre but none under its
  corners.
- The channels between the macros of a pair and the strips under the band are
  left free. They hold the block's tightest routing (the channels' mouths read
  up to 105% in the global route), and nothing there is logic that a fix would
  change: the channels hold the macros' pin drivers, and a macro gate's enable
  is made in stages R and W. In release 1.3, 221 logic cells in the channels
  and 22 in the strips lie outside the reach target.

The lattice covers every point of its area, not only where the logic stands
today, so it holds for any later placement. In release 1.3 the worst distance
from a logic cell in scope to a spare of a kind was 21.4 um on placement and
21.9 um routed.
Every logic cell has at least three clusters within 42 um, and the landing
places of the three fixes four or more. Taking one interior cluster out of the
band leaves cells 34 to 41 um from the nearest spare of its kinds.

Clocks, scan and names
----------------------

- The spare flip-flops' clock pins are joined to the clock port's net when the
  spares are made, so the tree builder hangs them on the tree and balances
  them. A metal change then needs no new clock wire. The gap's spare
  flip-flops are its only ungated sinks, and the tree builder gives them
  leaves of their own through the far side of the tile, over 30 ps after the
  registers' mean once routed (release 2.0's tile). A leaf that drives spare
  flip-flops alone is therefore fed again from the root through up to eight
  small buffers, aimed at the mean.
- They are scan flip-flops in the chains of their clock. Placement stitches
  them with the rest, and the chains are stitched again by leaf after the tree
  (*Scan chains*). SE is on the scan-enable net of the nearest flip-flop of its
  clock, and D on the cluster's tie-low cell. A fix joins D to its logic and
  takes QN, which keeps driving the next stage's SI, so the chains and their
  test survive a metal change. A fix that needs the true output adds an
  inverter.
- Every input of a combinational spare is on the cluster's tie-low cell, and
  its output is open. The tie-high cell's output is open too.
- The names are ``spare_r<row>c<column>_<kind>_<n>``, with the row counted
  from the south and the lattice column from the west (the gap's centre line
  is column 6), so that an ECO script finds a cluster by query. The tie-low
  net is ``spare_r<row>c<column>_lo``.
- The combinational spares and the tie-low nets are ``dont_touch``, so the
  resizer, buffer removal and the hold repair leave them. The spare flip-flops
  are left free, since the tree builder stops on a ``dont_touch`` flip-flop.
- The spares are made after global placement, where the placer has left room,
  and are legalized with the other cells. The clusters in the gap join its
  region, since legalization keeps cells of no region out of it. The spare
  flip-flops can be moved by later legalization, and in release 1.3 three
  clusters' flip-flops stand up to 13 um from their gates.

Power
=====

The block draws about 46 mW at 800 MHz, 3.5 mW per macro included, which is
about 1.5 W/mm2 over the outline, and about 57 mW at 1 GHz, with 4.375 mW per
macro, about 1.9 W/mm2. The limit is 3% static drop per rail at either grade. The
mesh on M8 and M9 is fed at bump sites 43.2 um apart for each rail, the two
rails alternating, with source points spread along the M9 strap under each
bump. The bump columns are mirror images about the die's vertical centre line,
and the rows are set by the macro band, so that no macro centre lies farther
than the site array's half-diagonal (30.5 um) from a bump of either rail. The
compact tile's mesh and sites follow its band (*Compact tile*), and the
integration notes give each tile's grid exactly, as the chip must build it.

Size
====

``TRACKER_ENTRIES`` sets the logic size most. 32 entries are planned, and 24 to
32 are accepted after trial synthesis. The first estimate was 48,000 cell
instances. Trial synthesis at 32 entries gave about 27,000, which is now the
planned size, with a ceiling of 54,000. The rate of 0.75 requests per cycle is
stated at 32 entries.

Verification
============

- Two Murphi models, one of the messages and one of the pipeline with its tables,
  bypasses and rewinds, run under ``make model`` (*Model check*).
- A transaction-level reference model in SystemVerilog, written from this
  specification, against which the testbench checks every output.
- The testbench's sustained workload saturates all four ports with line
  addresses drawn uniformly from 5,120 lines, five per set, with 70% RD_SHARED,
  20% RD_UNIQUE and 10% evictions by a holder. Snoops, back-invalidates and home
  requests are answered 24 cycles after issue, and credits return after a fixed
  delay. Each snooped or back-invalidated cluster answers by what it holds at
  that moment (ACK, ACK_DIRTY or ACK_NO_DATA), and an owner from RD_UNIQUE
  modifies its copy. The rate is counted over at least 10,000 cycles after
  warm-up, with the share of requests that evict printed beside it. A second run
  uses 8,192 lines.
- Every run follows where the latest data of each line is (memory, a cluster's
  modified copy or a write-back in flight). It fails when a home read finds
  memory stale, and when a read's entry frees before its requester has data.
- Errors are injected through an AXI register that flips chosen bits of the next
  directory write.
- The testbench judges the macro writes at the ports. Directed cases in its
  ``cases`` run store an injection in one macro while only the other changes,
  and have the way corrected or poisoned by a read that changes only the other
  macro. A third read must find no error, since a way that was not written back
  would be counted again.
- A monitor bound into each directory bank judges the macros' pins under every
  run of the testbench (``make macro-bench``): a macro is clocked only with its
  chip enable, a read takes both macros, and no write leaves its row as it was
  unless the row held a way with an error. Such a row must be written, and a
  corrected way that takes an injection of the same bits is written back as it
  was. It alone can see a fault that changes only the macros' clocks or writes.
- A run with a slow home agent measures the longest wait of a serialization's
  home request and of each entry's against the bounds of *Home port*.
- The registers run takes ``PROTO_ERR``, ``ECC_CORR`` and ``ECC_UNCORR`` to
  0xFFFF and past it, and clears each there. ``PROTO_ERR`` climbs three a cycle
  on an illegal opcode and a stale response on each channel. It steps past the
  maximum by three from 0xFFFD and from 0xFFFE, and is cleared while both
  channels carry stale responses. The ECC counters gain one way per arming
  write of the injection, and the slave takes one write every three AXI cycles.
  Each ECC counter therefore takes about 393,000 cycles, and the run about
  840,000.
