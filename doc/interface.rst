===========================================
Snoop-filter slice: interface specification
===========================================

This document gives what is seen at the ports and registers of ``sf_slice``,
fully enough to verify the block from outside. The function behind it is in
*Snoop-filter slice: specification and floorplan*, whose outcome table, blocking
rules and allocation rules this document relies on.

Every signal is sampled on the rising edge of its clock. A transfer on a
valid/ready port happens at an edge where both are high. Cycle ``n`` is the
clock period that follows edge ``n``.

Ports
=====

=====================  =====  ======  ========  ======================================================
port                   dir    width   clock     meaning
=====================  =====  ======  ========  ======================================================
``clk``                in     1                 core clock, 1 GHz or 800 MHz by grade
``axi_clk``            in     1                 AXI clock, half of ``clk``, rising with every second ``clk`` edge
``rst_n``              in     1       clk       core reset, active low, synchronous
``axi_rst_n``          in     1       axi_clk   AXI reset, active low, synchronous
``reqN_valid``         in     1       clk       request N (0 to 3) offered
``reqN_ready``         out    1       clk       request N accepted when valid
``reqN_data``          in     64      clk       request, see below
``ord_valid``          out    1       clk       a message on the ordered network, one cycle per message
``ord_data``           out    88      clk       message, see below
``ord_credit``         in     1       clk       one credit returned per cycle in which it is high
``rspN_valid``         in     1       clk       response N (0 or 1) offered
``rspN_ready``         out    1       clk       response N accepted when valid
``rspN_data``          in     24      clk       response, see below
``home_valid``         out    1       clk       a home request offered
``home_ready``         in     1       clk       home request accepted when valid
``home_data``          out    64      clk       home request, see below
``s_axi_*``            both           axi_clk   AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``            in     1                 scan shift enable, 0 in functional mode
``test_mode``          in     1                 test mode, 0 in functional mode
``scan_in``            in     16                scan chain inputs
``scan_out``           out    16                scan chain outputs
=====================  =====  ======  ========  ======================================================

``scan_out`` is tied low in the RTL, but the chains are stitched in the
layout, where each ``scan_out[i]`` is the last flip-flop of chain ``i``. In
functional mode its value is therefore not defined, and a testbench that runs
on the RTL and on netlists must not judge it.

The AXI ports are ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``,
``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``,
``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each behind ``s_axi_``. There are
no protection inputs.

Messages
========

Request
-------

=========  =====================================================
bits       field
=========  =====================================================
[51:0]     physical address; bits [5:0] are ignored
[55:52]    opcode: 0 RD_SHARED, 1 RD_UNIQUE, 2 CLEAN_EVICT, 3 DIRTY_EVICT, others illegal
[59:56]    requester cluster
[63:60]    requester tag, returned in the messages of this request
=========  =====================================================

Ordered network
---------------

=========  =====================================================
bits       field
=========  =====================================================
[5:0]      zero
[51:6]     line address
[55:52]    opcode of the request that caused the message
[59:56]    requester cluster (zero for BACK_INV)
[63:60]    requester tag (zero for BACK_INV)
[69:64]    entry that the responses must name: a tracker entry (0 to
           ``TRACKER_ENTRIES`` - 1) or an eviction entry (32 to 39)
[71:70]    type: 0 SNP_SHARED, 1 SNP_INV, 2 BACK_INV
[87:72]    destination cluster mask, never empty
=========  =====================================================

A BACK_INV carries the victim's line address and the opcode of the miss that
evicted it.

Home request
------------

=========  =====================================================
bits       field
=========  =====================================================
[45:0]     line address
[51:46]    entry that the completion must name: a tracker entry, or an
           eviction entry (32 to 39) for a victim's write-back
[53:52]    type: 0 READ_SHARED, 1 READ_UNIQUE, 2 WRITE_BACK
[57:54]    requester cluster, or for a write-back the cluster that holds
           the data
[61:58]    requester tag (zero for a write-back after an acknowledgement)
[63:62]    zero
=========  =====================================================

Response
--------

=========  =====================================================
bits       field
=========  =====================================================
[5:0]      entry
[21:6]     acknowledged clusters
[23:22]    type: 0 ACK, 1 ACK_NO_DATA, 2 HOME_DONE, 3 ACK_DIRTY
=========  =====================================================

====  ===============  ============================================================
code  type             the named clusters
====  ===============  ============================================================
0     ACK              held the line and, when snooped, passed their copy to the
                       requester
1     ACK_NO_DATA      no longer held the line and passed nothing
2     HOME_DONE        none, the mask is ignored: the home agent completed the
                       entry's home request
3     ACK_DIRTY        held modified data, passed it to the requester when
                       snooped, and keep it for the home agent's write-back
====  ===============  ============================================================

An acknowledgement (ACK, ACK_NO_DATA or ACK_DIRTY) clears the named clusters
from the pending mask of a tracker entry that waits for snoop acknowledgements,
or of an eviction entry. Acknowledgements of one message may be combined in one
response or split over several, on either channel, in any order. A response is
*stale* when its entry is not valid, is not implemented, or is in the other
phase: an acknowledgement to an entry that waits for the home agent, or a
HOME_DONE to an entry that waits for acknowledgements. A stale response is
dropped and logged as a protocol error. Clusters that are not pending in a valid
entry are ignored.

When an entry's pending mask empties, it sends a home request of its own if its
acknowledgements ask for one, and then waits for a HOME_DONE:

- one ACK_DIRTY that names a cluster, from a snoop's or an eviction's clusters:
  a WRITE_BACK of the entry's line that names the dirty cluster, with tag zero;
- only ACK_NO_DATA, for a snoop: a READ_SHARED (RD_SHARED) or READ_UNIQUE
  (RD_UNIQUE) for the requester, with its cluster and tag.

Otherwise the entry frees. An acknowledgement to an entry in its acknowledgement
phase counts towards these choices whichever clusters it names, pending or not,
and the write-back names the lowest cluster of the ACK_DIRTY response. An
ACK_DIRTY that names no cluster counts as an ACK (section "ACK_DIRTY without a
cluster").

Second dirty acknowledgement
----------------------------

Only an exclusive owner can hold modified data, so at most one cluster of an
entry sends ACK_DIRTY, once. An ACK_DIRTY that applies to an entry (one that is
not stale) is a *second dirty acknowledgement* when:

- it names more than one cluster,
- its entry has already applied an ACK_DIRTY that names a cluster in an earlier
  cycle, or
- it arrives on channel 1 while channel 0 applies an ACK_DIRTY that names a
  cluster to the same entry in the same cycle.

The rule is the same for tracker and eviction entries, and for the same cluster
sent twice. Each second dirty acknowledgement is counted once in ``PROTO_ERR``,
however many clusters it names, so a response naming three clusters counts 1,
and an entry that receives three ACK_DIRTY responses counts 2. The entry itself
acts as it does without the error. Its pending mask, its second wait and the
cycle in which it frees follow the rules above, and its single WRITE_BACK names
one cluster:

================================================  ===========================================
ACK_DIRTY received                                cluster named by the write-back
================================================  ===========================================
one response naming several clusters              the lowest of them
responses in different cycles                     the lowest cluster of the last response that
                                                  names one
channels 0 and 1 in one cycle                     the lowest cluster of channel 0's response, or
                                                  of channel 1's when channel 0's names none
================================================  ===========================================

The error is logged with the stale responses, two cycles after the response is
transferred (edge ``t + 2`` for a transfer at edge ``t``), with kind 3 and the
response's entry in ``PROTO_ERR_INFO``. A stale response is never a second
dirty acknowledgement, since it does not apply. Traffic goes on unchanged.

This check was added in release 1.1, and the form without a cluster (next
section) in release 1.4. Release 1.0 treats second dirty acknowledgements the
same way but does not count or log them. Release 1.3 and earlier take an
ACK_DIRTY without a cluster as a dirty acknowledgement of cluster 0: they mark
the entry dirty and name cluster 0 in its write-back, and count it only when it
is a second dirty acknowledgement by the rules above.

The line of an entry is open to the next request once the entry frees. The home
agent must therefore send a HOME_DONE only once it has taken a write-back's data
from the named cluster, or once the requester holds the data of a read. The
clusters send the last acknowledgement of a snoop only once the requester holds
the data that they passed.

A cluster whose DIRTY_EVICT waits answers snoops and back-invalidates of that
line from its write-back buffer. It keeps the buffer until the home agent has
taken the data of every WRITE_BACK that names the cluster for the line: one from
the entry of each message that it answered with ACK_DIRTY, and one from the
DIRTY_EVICT itself unless it answered an SNP_INV or BACK_INV of the line first.
After an SNP_SHARED the home agent therefore takes the same data twice.

ACK_DIRTY without a cluster
---------------------------

An ACK_DIRTY must come from the one exclusive owner of the line and name it. A
response whose cluster mask (bits [21:6]) is zero names no owner, which breaks
the same rule as a response that names several. From release 1.4 an ACK_DIRTY
without a cluster that applies to its entry is therefore counted once in
``PROTO_ERR`` and logged in ``PROTO_ERR_INFO`` with kind 3 and the response's
entry, on either channel and for tracker and eviction entries alike. It is
logged exactly as a second dirty acknowledgement of its channel, at edge
``t + 2`` for a transfer at edge ``t`` and in that channel's place in the order
of one cycle's events (``PROTO_ERR_INFO`` in the register map). It takes kind 3
and no kind of its own because release 1.4 is a metal-only change on the
response path, which keeps the log's kinds. A response that is also a second
dirty acknowledgement by the rules above, such as one to an entry that has
already applied an ACK_DIRTY, counts once.

The entry takes the response as an ACK with an empty mask:

- It clears no pending cluster, so the entry's last pending cluster is
  acknowledged in the same cycle as without the response, and the entry then
  frees or sends its own home request in the same cycle as well.
- A tracker entry counts it as passed data, as it counts ACK and ACK_DIRTY. A
  snoop's entry whose other acknowledgements are all ACK_NO_DATA therefore
  frees without a home read.
- It is not a dirty acknowledgement for any rule. The entry is not marked dirty
  by it and sends no WRITE_BACK for it, the cluster that the entry's write-back
  names does not change, and a tracker entry keeps its requester's cluster. A
  later ACK_DIRTY to the entry is not a second dirty acknowledgement because of
  it, and on channel 0 it does not make channel 1's ACK_DIRTY to the same entry
  in the same cycle a second one.

In the table ``{}`` is an ACK_DIRTY without a cluster and ``{k}`` one that
names cluster ``k`` alone. Each row is a valid entry in its acknowledgement
phase with no other ACK_DIRTY, and every response applies.

================================================  ===========  ===================  ================
ACK_DIRTY responses to the entry                  count added  kind 3 logged for    write-back names
================================================  ===========  ===================  ================
``{}`` on either channel                          1            its channel          none
``{}``, then ``{k}`` in a later cycle             1            ``{}``               ``k``
``{k}``, then ``{}`` in a later cycle             1            ``{}``               ``k``
one cycle, channel 0 ``{}``, channel 1 ``{k}``    1            channel 0            ``k``
one cycle, channel 0 ``{k}``, channel 1 ``{}``    1            channel 1            ``k``
one cycle, ``{}`` on both channels                2            both channels, and   none
                                                               ``PROTO_ERR_INFO``
                                                               keeps channel 0
================================================  ===========  ===================  ================

A stale ACK_DIRTY without a cluster is counted and logged as a stale response
(kind 2) only, never as kind 3. Beside a stale response on the other channel in
the same cycle both are counted, and ``PROTO_ERR_INFO`` keeps the stale one,
which comes first in the order of one cycle's events, as an illegal opcode of
that cycle comes before both.

For example, an eviction entry holds cluster 5's clean victim. Channel 0 brings
ACK_DIRTY with an empty mask, and a later response brings ACK naming cluster 5.
Release 1.4 counts one error (kind 3, the entry), sends no WRITE_BACK and frees
the entry after the ACK, as for any clean victim. Release 1.3 sends a WRITE_BACK
naming cluster 0, which holds nothing, so no HOME_DONE comes and the line stays
blocked.

ACK and ACK_NO_DATA with an empty mask are unchanged and never counted. They
clear no pending cluster, and an ACK with an empty mask still counts as passed
data. HOME_DONE ignores the mask.

The response may have stood for modified data. Since it names no cluster, the
slice has nowhere to take that data from and makes no write-back for it. The
log is how software learns of it.

Transfers
=========

``ord_data``, ``home_data``, ``s_axi_rdata`` and ``s_axi_rresp`` change only in
the cycle in which a new message or read response is presented. Between two
they keep the last one, and before the first their value is undefined. A core
reset can also change ``ord_data`` and ``home_data`` at edge ``k + 2``, with
``k`` as in *Core reset*. This saves the toggling of 150 outputs and lets a
testbench check the payload in every cycle.

Request ports
-------------

``reqN_ready`` is high when the core domain is out of reset, ``sf_init`` has
ended, the port's enable bit is set and its FIFO has room. The FIFO holds 8
requests. ``reqN_ready`` never depends on ``reqN_valid`` in the same cycle. An
accepted request is never lost, except by a core reset.

Every request of one cluster must enter through one port. The chip's mesh fixes
that port for each cluster, and a testbench must keep the same rule. The slice
does not check it. Because one port's requests serialize in the order accepted,
a cluster's eviction always serializes before its own later read of the line.
If a cluster's requests came through two ports, a read could pass the cluster's
own eviction, which would then clear the cluster's new copy from the directory.

Arbitration takes one request per cycle from the heads of the FIFOs, in turn
from the port after the last one granted, as the specification's pipeline
section gives it. The turn moves only on a grant and starts at port 0 after a
core reset. A request accepted at edge ``a`` into an empty FIFO can be granted in
cycle ``a``. Two rules skip a head for a cycle: its bank equals that of the
request granted four cycles before, when that one was not cancelled, or its set
equals that of the request granted the cycle before. A port that is parked on a blocked request takes no
turn until it is woken, and a woken port is served ahead of the others. So
when every head is ready, none is skipped and none is parked, the ports are
granted strictly in turn, and the requests serialize in that order four cycles
later.

Ordered network
---------------

``ord_valid`` is high for exactly one cycle per message, with ``ord_data`` valid
in that cycle. There is no ready. The slice holds ``ORD_CREDITS`` = 4 credits
after reset and sends a message only while it holds a credit. Each cycle in
which ``ord_credit`` is high returns one credit. Credits beyond 4 are absorbed.
A credit returned in cycle ``t`` can carry a message in cycle ``t + 2`` at the
earliest. A ring stop with a 4-message buffer therefore never overflows.

Response channels
-----------------

``rspN_ready`` is high in every cycle in which the core domain is out of reset,
including the ``sf_init`` period. Both channels may name the same entry in the
same cycle, and their masks then apply together. A response transferred at edge
``t`` finds its entry as the responses of earlier edges left it, so one at edge
``e + 1`` to an entry that the response at edge ``e`` freed is stale. An entry
whose last pending cluster is acknowledged by the transfer at edge ``e`` can be
taken by a request that serializes (stage S) in cycle ``e + 2`` or later, and
never earlier.

Home port
---------

``home_data`` is stable while ``home_valid`` is high and ``home_ready`` is low.
``home_valid`` does not fall until the request is taken, except by a core
reset.

Requests of serializations leave in serialization order. Up to four of them
wait in the slice, counting the one presented on the port, and a request that
needs a fifth place is blocked. A serialization in stage S in cycle ``s`` has
its request waiting from cycle ``s + 1``, and with the port free it is presented
in cycle ``s + 2``.

An entry's own request (a write-back or a read after its acknowledgements)
waits from cycle ``e + 1`` when its last acknowledgement is taken at edge ``e``.
It passes through a one-request register in front of the port. The waiting
entries are chosen into that register one at a time, round robin over the entry
numbers 0 to 39 from the entry after the one chosen last, and from entry 0
after a core reset. When nothing else waits, an entry's request is presented in
cycle ``e + 3``.

A request presented in cycle ``t`` is chosen from those waiting in cycle
``t - 1``. When both an entry's request (in that register) and a
serialization's request wait then, the entry's is presented, unless the request
presented last was an entry's that was itself chosen while a serialization's
waited. The port therefore alternates between entries and serializations while
both wait. Counted in transfers from
the cycle in which a request starts to wait, the one presented then included, a
serialization's request is taken by one of the first 9 transfers, and an entry's
by one of the first 2 ``T`` + 1, where ``T`` is ``TRACKER_ENTRIES`` + 8. The
specification (*Home port*) derives these bounds and gives them in cycles for a
slow home agent.

Latency
-------

Without contention, a request accepted at edge ``a`` (offered with its ready
high in cycle ``a - 1``) is serialized in cycle ``a + 4``. Its ordered-network
message has ``ord_valid`` high in cycle ``a + 6`` if a credit is held, so the
edge that samples it is ``a + 7``. Its home request has ``home_valid`` high from
cycle ``a + 6``. A message therefore leaves two cycles after its request
serializes. The bench figure ``snoop_latency_cycles`` counts edges from the
acceptance edge to the edge that samples ``ord_valid`` with the snoop, which is
7 without contention, against the limit of 8.

Register map
============

All registers are 32 bits wide and word aligned. ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored. Byte strobes are honoured on writable fields.
An access to an unmapped address returns SLVERR and changes nothing. Reserved
bits read zero. Counters saturate at their maximum.

=======  ===================  ======  ===========  ===============================================
offset   name                 access  reset        fields
=======  ===================  ======  ===========  ===============================================
0x000    ``ID``               RO      see fields   [31:16] 0x5F51, [15:8] ``ORD_CREDITS``, [7:0] ``TRACKER_ENTRIES``
0x004    ``CTRL``             RW      0            [3:0] request port enables
0x008    ``WAY_MASK``         RW      0x0000000F   [3:0] ways that may be allocated
0x00C    ``STATUS``           mixed   0            [0] FATAL (RO, sticky), [1] MASK_ERR (W1C), [2] CORE_BUSY (RO), [3] INJ_ARMED (RO)
0x010    ``ECC_CORR``         RO/W    0            [15:0] corrected ways; a write clears it and ``ECC_CORR_INFO``, whatever its byte strobes
0x014    ``ECC_CORR_INFO``    RO      0            [31] valid, [25:24] way, [9:0] set of the last corrected way (the highest way of its cycle)
0x018    ``ECC_UNCORR``       RO/W    0            [15:0] poisoned ways; a write clears it and ``ECC_UNCORR_INFO``, whatever its byte strobes
0x01C    ``ECC_UNCORR_INFO``  RO      0            [31] valid, [25:24] way, [9:0] set of the last poisoned way (the highest way of its cycle)
0x020    ``PROTO_ERR``        RO/W    0            [15:0] protocol errors; a write clears it and ``PROTO_ERR_INFO``, whatever its byte strobes
0x024    ``PROTO_ERR_INFO``   RO      0            [31] valid, [17:16] kind (1 illegal opcode, 2 stale response, 3 second dirty acknowledgement or ACK_DIRTY without a cluster), [13:8] entry of a stale response or of kind 3, [1:0] port of an illegal opcode; fields that do not apply to the kind read 0
0x030    ``INJ_LO``           RW      0            codeword bits [31:0] to flip
0x034    ``INJ_HI``           RW      0            codeword bits [63:32] to flip
0x038    ``INJ_CTRL``         RW      0            [1:0] way; [8] arm: write 1 to arm (a 0 leaves it as it is), reads 1 while armed
=======  ===================  ======  ===========  ===============================================

- ``CTRL`` is 0 after either reset, so the request ports stay closed until
  software writes it. A core reset alone clears it too, although it is an AXI
  register. A ``CTRL`` write reaches the request readies in the cycle in which
  its write response is first presented.
- ``WAY_MASK``: a write of zero leaves the mask unchanged and sets ``MASK_ERR``.
  A new mask applies to allocations from the fourth core cycle after the write
  response at the latest.
- ``FATAL`` is set when a way is poisoned and is cleared only by a core reset.
  ``CORE_BUSY`` is high while the core domain is in reset or running
  ``sf_init``.
- ``ECC_CORR`` counts every way corrected at a serialization, so two ways
  corrected in one cycle count 2 and corrections in consecutive cycles are all
  counted. A blocked request corrects nothing. ``ECC_UNCORR`` counts ways
  poisoned. Corrections and poisonings are counted and logged, and ``FATAL``
  set, at edge ``s + 2`` for a serialization in stage S in cycle ``s``
  (``a + 6`` for a request accepted at edge ``a`` that serializes without
  waiting).
- ``PROTO_ERR`` counts every illegal opcode, stale response, second dirty
  acknowledgement and ACK_DIRTY without a cluster. A response that is both of
  the last two counts once, and a channel's response is either stale or
  applies, so one cycle can add up to three. An illegal opcode is logged at
  edge ``a + 6`` for a request accepted at edge ``a`` that serializes without
  waiting, and the response events two edges after their transfer.
  ``PROTO_ERR_INFO`` keeps one event of the last cycle that had any. Of several
  in one cycle it keeps the illegal opcode, then a stale response on channel 0,
  then one on channel 1, then a kind 3 event on channel 0, then one on
  channel 1. A write to ``PROTO_ERR`` clears both before the events of its own
  cycle, which are counted and logged.
- The injection applies to the next directory write made by a serialization
  (``sf_init`` writes are not counted). That write stores way ``INJ_CTRL[1:0]``
  of its set as the correct codeword XOR ``{INJ_HI, INJ_LO}``, also where that
  way itself does not change, and the arm bit clears. One bit flipped is
  corrected by the next legal request that serializes in that set, however
  closely it follows, and two bits flipped poison the way.
- The core-domain logs (``FATAL``, ``ECC_*``, ``PROTO_ERR*``) and the injection
  registers are cleared by a core reset and kept through an AXI reset. ``CTRL``,
  ``WAY_MASK`` and ``MASK_ERR`` follow the AXI reset.
- ``bresp`` and ``rresp`` are OKAY (0) for every mapped address.

Resets
======

Core reset
----------

Let edge ``k`` be the first edge that samples ``rst_n`` low.

- From cycle ``k`` the request and response readies are low.
- From edge ``k + 2`` every core register is in reset: ``ord_valid`` and
  ``home_valid`` are low from cycle ``k + 2``, and no message is sent until new
  requests serialize. A message in cycles ``k`` and ``k + 1`` belongs to a
  serialization before the reset. A home request not taken by edge ``k + 2`` is
  lost. A request accepted at edge ``k`` is lost.
- ``CTRL`` reads 0 and ``CORE_BUSY`` reads 1 once the AXI slave has sampled the
  reset (within two ``axi_clk`` cycles). A ``CTRL`` write answered after
  ``CTRL`` has cleared is kept.

Let edge ``m`` be the first edge that samples ``rst_n`` high again. The response
readies are high from cycle ``m + 2``. ``sf_init`` runs in cycles ``m + 2`` to
``m + 257``. The request ports open once ``sf_init`` has ended and software has
set their ``CTRL`` bits. ``rst_n`` must be held low for at least two ``clk``
cycles.

The registers at offsets 0x010 to 0x024 (``ECC_*`` and ``PROTO_ERR*``) and
0x030 to 0x038 (``INJ_*``) belong to the core domain. For an access to them:

- No AW, W or AR handshake happens at an ``axi_clk`` edge from ``k + 2`` to
  ``m + 1``. An access offered then waits with its valid high and can be taken
  from the first ``axi_clk`` edge at or after ``m + 2``.
- A read taken at edge ``t`` returns the register as it was in cycle ``t - 1``
  with ``rresp`` OKAY. A read taken at ``m + 2`` or later returns its value
  after the reset.
- A write takes effect at the edge after the cycle in which its write response
  is first presented, and is answered OKAY. No such response is first presented
  in cycles ``k + 1`` to ``m``. A write answered in cycle ``k`` or earlier took
  effect before the reset, which then clears the register. A write whose
  address and data were taken but which was not answered by cycle ``k`` is
  answered in cycle ``m + 1`` or later and takes effect after the reset. No
  write is lost or applied twice, the first core cycle after the reset included.

The other offsets (``ID``, ``CTRL``, ``WAY_MASK``, ``STATUS`` and unmapped
ones) are answered throughout the core reset, so software can poll
``CORE_BUSY``. In ``axi_clk`` cycles that begin at an edge from ``k`` to
``m - 1``, the slave looks at the offset before it raises a ready. A transfer to
these offsets is then taken one ``axi_clk`` cycle later than at other times, and
``WREADY`` also waits for the write's address.

After a core reset alone, responses to entries of the old serializations may
still arrive. Such a response is dropped and logged while its entry is free, but
it would release a new request's entry once that entry is taken again. Software
must therefore wait until the home agent and the ordered network have drained
before it sets ``CTRL``. Credits of messages sent before the reset are absorbed
by the saturating counter.

The directory is empty after a core reset, while the clusters' caches are not.
Before software sets ``CTRL``, every cluster must also have been reset, or have
invalidated its copies of this slice's lines. Modified data that was not written
back before the reset is lost. A request after the reset sees only what was
serialized after it: a read of a line that a cluster still holds misses and
sends no snoop, and an eviction from such a cluster changes nothing and sends
nothing.

AXI reset
---------

Edges and cycles in this section are those of ``axi_clk``. Let edge ``k`` be the
first ``axi_clk`` edge that samples ``axi_rst_n`` low. From cycle ``k`` the AXI
readies and valids are low, and an AXI transfer in progress is abandoned. A
write whose address and data were taken before edge ``k`` can take effect
although its response is abandoned, until the reset values apply. From edge
``k + 2`` the AXI registers hold their reset values: ``CTRL`` is 0, so the
request readies are low from that edge on, and ``WAY_MASK`` is 0xF. Requests
already accepted still serialize, and the response channels and the home port go
on. The slave accepts transfers again from the second ``axi_clk`` cycle after the first
edge that samples ``axi_rst_n`` high, and the request ports open again once
software has set ``CTRL``.

Test mode
---------

With ``test_mode`` at 1 the two-stage reset pipelines are bypassed, so that
scan controls the resets from the pins. Let edge ``k`` be the first edge that
samples ``rst_n`` low and ``m`` the first that samples it high again. The
request and response readies fall in the same cycle as the pin, no message is
sent from edge ``k``, and the core leaves reset at edge ``m``. An AXI access
offered during an AXI reset is taken at the first ``axi_clk`` edge that samples
``axi_rst_n`` high. Functional traffic in test mode is not otherwise
specified.

Power-on
--------

Both resets are asserted, and they may be released in either order. The
request ports open once ``sf_init`` has ended, about 260 cycles after ``rst_n``
rises, and software has set ``CTRL``. A write of ``CTRL`` during ``sf_init``
takes effect when it ends.

Where requests meet
===================

This table gives, for every place where two requests or a request and a
response can meet, either the outcome or the fact that the order is free. A
testbench must accept every order that the table calls free.

==========================================  ======================================================
meeting                                     outcome
==========================================  ======================================================
two requests from one port                  serialize in the order accepted, whatever blocks them
requests of one cluster                     enter through one port, so they serialize in the order
                                            accepted, and an eviction serializes before the
                                            cluster's later read of the line
same line, different ports                  order free. The second waits for the first's tracker
                                            entry, if any, to free, and then takes its outcome
                                            from the directory as the first left it
same set, different lines                   order free. Victim choice follows the serialization
                                            order, and a request whose set has every allocatable
                                            way held waits for the lowest held entry to free
same bank                                   no effect on outcomes, only on when requests issue
a request and a response to its line's      the request serializes only after the entry has freed,
entry                                       in cycle ``e + 2`` or later for a last acknowledgement
                                            transferred at edge ``e``
an eviction and an SNP_INV or BACK_INV of   order free. Either the eviction (CLEAN_EVICT or
its line                                    DIRTY_EVICT) clears the cluster first and the message
                                            is not sent to it, or the message is sent and the later
                                            eviction (blocked until the entry frees) changes
                                            nothing and sends nothing
an eviction and an SNP_SHARED of its line   order free. Either the eviction clears the cluster first
                                            and the snoop is not sent to it, or the snoop is sent,
                                            the cluster stays a holder, and the later eviction
                                            (blocked until the entry frees) clears it, the way
                                            becoming invalid when no holder is left. A DIRTY_EVICT
                                            then takes a tracker entry and sends a WRITE_BACK naming
                                            the cluster, which follows the snoop entry's own
                                            write-back when the cluster answered ACK_DIRTY
two requests needing the last free entry,   the one that serializes first takes it, and the other
eviction slot or queue slot                 is blocked and parked on that resource
tracker entry numbers                       the lowest free entry is taken. A testbench should not
                                            rely on the number, only answer with it
two responses to one entry in one cycle     both apply
two ACK_DIRTY to one entry                  a protocol error, counted and logged. The entry acts as
                                            with one, and its write-back names the cluster that the
                                            second dirty acknowledgement section gives
an ACK_DIRTY without a cluster              a protocol error, counted once and logged. The entry
                                            takes it as an ACK with an empty mask, whatever other
                                            responses it meets, and any write-back names the
                                            cluster that the section on ACK_DIRTY without a
                                            cluster gives
a response and an allocation of the same    a response transferred at edge ``s + 2`` or earlier is
entry                                       stale when a serialization in stage S in cycle ``s``
                                            takes its entry
messages on the ordered network and the     each in serialization order. There is no order between
home port                                   the two ports
an entry's own home request and the         the port alternates between the two kinds while both
requests of serializations                  wait. Entries take their turns round robin, and
                                            serializations keep their order. Each wait is bounded,
                                            as the home port section states
a snoop answered only with ACK_NO_DATA and  the request waits for the entry, which frees only after
a later request for its line                the home read that the entry sends has completed
a back-invalidate answered with ACK_DIRTY   the request waits for the eviction entry, which frees
and a later request for the victim's line   only after its write-back has completed, so that
                                            request's home read follows the write-back
a way-mask write and allocations            order free for allocations in the four core cycles
                                            after the write response, and the new mask after that
credits and messages                        a message waits for a credit. Messages keep their
                                            serialization order while they wait
an illegal opcode                           serializes in order with its port's other requests, and
                                            is never blocked
==========================================  ======================================================
