===========
Model check
===========

Two Murphi models check the slice's protocol and pipeline at the smallest sizes
at which requests collide. The message model holds one directory set with its
clusters, networks and home agent, and serializes one request at a time. The
pipeline model runs stages R to W cycle by cycle with the port FIFOs, the entry
tables and both output queues, and compares every serialization with a
sequential directory. Both follow *Snoop-filter slice: specification and
floorplan* (sections "Protocol" and "Pipeline").

``make model`` runs them outside CI. It needs the Debian package ``rumur`` and
installs nothing itself. When rumur is missing, every run fails with a message
that names the package, and ``make -C model deps`` installs it with
``apt-get``. Each model is turned into C by rumur, compiled with
``cc -O2 -mcx16`` and run on two threads. A run fails on an error statement, a
failed invariant, a deadlock, a failed liveness property, a cover property that
is never hit, or when it has not finished after five minutes. The C code, the
verifiers and their logs, with the full trace of any failure, are written to
``build/model/``.

Results
=======

The figures below come from one ``make model`` run of the models as committed,
each row from the run that it names. Times are wall-clock on two threads,
including the liveness pass and excluding about 20 s of compilation per run. The
machine was shared, and ``pipeline`` took 82 s and 95 s in two runs. The whole
``make model`` took 6 min 33 s, and the longest single run 103 s.

========================  ============================================================  ==========  ======
run                       size                                                          states      time
========================  ============================================================  ==========  ======
protocol_two_ways         2 clusters, 3 lines in one set of 2 ways, 2 tracker entries,  817,637     63 s
                          1 eviction entry, 2 ordered-network slots, 1 home slot
protocol_one_way          as above with 3 lines in one way                              92,883      6 s
protocol_three_clusters   as above with 3 clusters and 2 lines in one way               330,020     27 s
pipeline                  2 ports with FIFOs of 2, 3 lines in 2 sets of 1 way in one    1,447,878   95 s
                          bank, RD_UNIQUE and DIRTY_EVICT, 2 tracker entries, 1
                          eviction entry, ordered queue of 1 with 1 credit, home
                          queue of 1, 3 requests between two drained states
pipeline_four_lines       as above with 4 lines (2 per set), RD_UNIQUE alone, and       1,570,069   103 s
                          ordered and home queues of 2
========================  ============================================================  ==========  ======

All five runs pass, and every cover property of both models is hit. Before the
specification settled the findings below, the message model had 1,635,269,
164,116 and 517,506 states at its three sizes. A DIRTY_EVICT from a cluster that
is not a holder now takes no entry, which removes between a third and a half of
them. The pipeline model had 1,808,084 states in its one run.

Message model
=============

``model/sf_protocol.m`` holds the directory of one set, with each valid way's
line, state (S or E) and sharer set, the tracker and eviction entries, the
ordered network, the response channels and the home agent. Each cluster has a
cache per line (I, S or E, with a dirty bit and one bit saying whether the copy
holds the value of the last store), and a write-back buffer for its waiting
DIRTY_EVICT.

- A cluster in I may send RD_SHARED, a cluster in I or S may send RD_UNIQUE, and
  a holder may send CLEAN_EVICT (clean) or DIRTY_EVICT (dirty). A clean copy may
  also be dropped without a request. A cluster in E may store.
- Any waiting request may serialize next. Serialization is one atomic step that
  follows the specification's outcome table, and a request is not taken while
  any of the six blocking causes of the specification applies. A CLEAN_EVICT or
  DIRTY_EVICT from a cluster that is no longer a holder changes nothing, takes
  no entry and sends nothing.
- The ordered network keeps serialization order towards each cluster. A cluster
  answers snoops and back-invalidates in any state, also while its own request
  to that line waits. A cluster that holds the line, in its cache or in its
  write-back buffer, writes dirty data to memory and hands the data to the
  requester of a snoop before it acknowledges, and then no longer holds the
  dirty data.
- Responses are per cluster and arrive in any order, which includes every way of
  combining them. The home agent serves its queue in order.

A message that no state expects is an error: a response to a free entry or from
a cluster that was not asked, a home request or completion for an entry that
does not wait for one, an ordered message with an empty mask, a back-invalidate
of a line whose fill is in flight, a snoop or back-invalidate that reaches a
cluster whose fill of that line is in flight, and a DIRTY_EVICT from a cluster
that is no longer a holder but still holds its dirty data.

======================================  ==================================================================
property                                meaning
======================================  ==================================================================
single owner                            a cluster in E is the only cluster holding the line
dirty only when exclusive               a dirty copy is in E
inclusion                               a holder is in the line's sharer set, or an SNP_INV or BACK_INV
                                        to it is still on the ordered network
valid way has a holder                  design-review finding O4
exclusive way has one holder            a way in E has exactly one sharer
line in one way                         no line is in two ways of the set
copies hold the latest data             every S or E copy holds the value of the last store
memory holds the latest data            when no cluster, write-back buffer or home queue holds dirty data
drains (liveness)                       from every state, a state with no request, entry or message is
                                        reachable, so nothing waits forever
deadlock (rumur)                        no state has only transitions that lead back to itself
======================================  ==================================================================

The model runs at three sizes. Two ways let the victim choice pick between
ways, one way with three lines lets a second miss wait for the eviction entry,
and three clusters let a snoop and a back-invalidate go to two clusters.
Three clusters with three lines in one way had not finished after five minutes,
with about 4.9 million states explored.

Cover properties show that each size reaches a refill, a hit served from memory,
a back-invalidate to two clusters, a CLEAN_EVICT and a DIRTY_EVICT from clusters
that are no longer holders, snoops and back-invalidates answered from a
write-back buffer, a holder's write-back whose data a snoop took from that
buffer, a write-back entry that holds its way, and requests waiting on a
matching entry and on both queues. A cover that the size cannot reach is
written as true for that size: a snoop to two clusters needs three clusters, a
wait on every way held needs more clusters than ways, a wait for the tracker
needs more lines than tracker entries, and a wait for the eviction entry needs
two more lines than ways.

What the message model leaves out:

- The pipeline, the ports and their order, and all timing. The pipeline model
  covers them.
- The way mask, poisoned ways, error correction, illegal opcodes, AXI and both
  resets.
- The deterministic victim choice. Any invalid way is taken first, and
  otherwise any allocatable way may be the victim, which includes the
  specification's NRU rule.
- More than one request in flight per cluster. A cluster waits for its fill
  before it sends the next request, but not for the completion of its
  write-back.
- Data beyond one bit per copy. A store makes every other copy stale, which finds
  a stale read but not a value written twice.

Pipeline model
==============

``model/sf_pipeline.m`` models each clock edge. Requests, responses, returned
credits and the home agent's ready arrive between two clock rules and take effect
at the next edge.

- Each port has a FIFO that keeps a request until it serializes, a read pointer,
  a park record (an entry, or the tracker, eviction buffer, ordered queue or home
  queue) and a woken flag. The arbiter serves woken ports first, then round
  robin, and skips a head whose set is in R or whose bank is in S.
- R reads the macro and compares the line against the registered entries. C
  and E merge the whole set from the W register by set compare, and E chooses
  the victim among ways that no entry holds (lowest invalid, then lowest with nru
  0, then lowest).
- In R, C and E the match and held-way vectors lose the bits of entries that
  free in that cycle and then gain the allocations in W on their line or set. In
  S they keep the bits of entries that free in that cycle and still gain W's
  allocations.
- S takes W's allocations and queue writes off what is free, blocks on the
  first of the six causes, rewinds the port to the blocked request, cancels the
  port's younger requests in A to E and parks the port. A parked port tests its
  condition as a level every cycle.
- A DIRTY_EVICT from a port that is not a holder takes no entry and sends
  nothing. An eviction that leaves its way valid marks it used.
- W writes the macro, the tracker and eviction entries and the queues. A
  response taken at an edge is applied in the next cycle, and the entry frees at
  the end of the cycle after that.

A sequential model stands beside the pipeline. At every serialization it takes
the directory, the entries and the expected messages in serialization order.

==========================================  ==================================================================
check                                       meaning
==========================================  ==================================================================
stage S sees the sequential directory       the set that S works on (after the merges) equals the sequential
                                            directory, for blocked requests too (design-review finding O1)
match vector equals the entries             S's vector equals the sequential entries on its line, entries
                                            that free in that cycle included (design-review finding O2)
no entry taken twice                        S takes no tracker or eviction entry that the sequential model
                                            holds
victim not held                             the victim is not held by a sequential entry (finding O6)
one bank access per cycle                   R never reads a bank that W writes in the same cycle
output order                                each ordered message and home request leaves in serialization
                                            order
macros hold the sequential directory        every set not in W equals the sequential directory
single owner, line in one way, valid way    as in the message model, on the directory
has a holder
drains (liveness)                           every state can drain, so a parked port always wakes (finding L1)
deadlock (rumur)                            the environment stops after each round, so a port that never wakes
                                            leaves a state whose only transition changes nothing
==========================================  ==================================================================

The model runs at two sizes. Three lines with RD_UNIQUE and DIRTY_EVICT reach
every outcome path and every park cause but one. Four lines, two in each set,
let an eviction in one set be in flight while a miss in the other set needs the
eviction entry. With two slots in both queues, two misses with victims also
serialize in consecutive cycles, so S must take W's eviction entry off what is
free.

Cover properties show merges from W in C and in E, a W of another set in the
same bank, skips for the set in R and the bank in S, a woken port served first,
rewinds that cancel younger requests, vectors losing a freed entry and gaining a
W allocation on their line, a victim with holders, a DIRTY_EVICT from a port
that is not a holder, and parks on a line match, on every way held, on a
matching entry and on a held entry that free in the blocking cycle, and on each
of the four resources. A cover that the size cannot reach is written as true
for that size: a wait for the eviction entry needs two sets with two lines each,
a park on the tracker and a non-holder's DIRTY_EVICT need DIRTY_EVICT, and a
park on the home queue needs fewer home slots than tracker entries, because each
home request holds an entry.

What the pipeline model leaves out:

- RD_SHARED and CLEAN_EVICT. The environment sends RD_UNIQUE and DIRTY_EVICT,
  which reach every outcome path (miss with and without victim, snoop, refill,
  eviction that clears and invalidates, write-back entry, eviction from a port
  that is not a holder). With all four opcodes the earlier model had not
  finished after ten minutes.
- A second way per set, so the NRU choice among ways is not exercised here. The
  message model covers victim choice among two ways.
- Clusters' caches and data. The message model covers them.
- Ports beyond two, FIFOs beyond two requests, and more than three requests
  between two drained states. The rounds repeat without limit, so the
  directory's history is unbounded.
- Four lines with DIRTY_EVICT. That run had not finished within five minutes,
  so the four-line run sends RD_UNIQUE alone.
- The port stage before A. A request that arrives is arbitrated in the next
  clock rule.
- Split responses. Each message is answered by one response.
- Message fields beyond kind, line and entry, the way mask, poisoned ways, error
  correction, illegal opcodes, AXI and both resets.

Decisions
=========

The specification does not settle the following, and we decided them as stated.

Message model:

- The requester takes its data at the moment its entry frees, as one atomic
  step. This is the latest point that the specification allows (finding 2).
- After SNP_SHARED a cluster keeps a clean copy in S.
- A cluster whose DIRTY_EVICT waits and that answers a SNP_SHARED from its
  write-back buffer stays a holder. Its DIRTY_EVICT then still sends WRITE_BACK
  and takes its entry, and the home agent writes nothing new, because memory is
  already current.
- A refill of RD_SHARED grants the way's state, so a way in E stays E.
- Inclusion is checked up to invalidations in flight, because the directory
  drops a holder at serialization while its SNP_INV or BACK_INV is still on the
  way.

Pipeline model:

- W writes the macro whenever it holds a serialization, where the specification
  writes only on a change, so the bank rule is checked against every write.

Findings
========

Each finding below was found as a counterexample, and the specification now
settles it. The traces are shortened to the steps that matter. The models
follow the settled specification and pass, and each model fails again when the
fault is put back (see "Deliberate faults").

1. A hit with other holders can have no data source
---------------------------------------------------

::

  cluster 1  RD_SHARED L1      miss, way 1 = E {1}, READ_SHARED, completion
  cluster 1  CLEAN_EVICT L1    copy dropped, request waits in its port
  cluster 0  RD_SHARED L1      serializes first: hit, others {1}, SNP_SHARED to {1},
                               way 1 = S {0, 1}
  cluster 1  answers           no copy, acknowledgement frees the entry
                               -> cluster 0 has no data

A queued CLEAN_EVICT or a dropped clean copy leaves the others set without a
copy. The outcome table sends no home read for a hit with others set, so
nothing supplied the data.

The specification now states that a cluster whose copy is already gone
acknowledges without data, that memory is then current, and that the
requester's data comes from memory before the last acknowledgement is sent
(*Snoop-filter slice: specification and floorplan*, section "Outcome table").
The outcome table is unchanged. The model serves such a hit from memory.

2. A completion that overtakes the fill lets a snoop reach the requester first
------------------------------------------------------------------------------

::

  cluster 1  RD_SHARED L1      miss, READ_SHARED, entry 0 holds way 1
  home       completion        entry 0 frees, fill to cluster 1 still on its way
  cluster 0  RD_SHARED L1      hit, others {1}, SNP_SHARED to {1}
  cluster 1  snoop arrives     its fill of L1 is still in flight -> error

With a back-invalidate in place of the snoop, the same window brings back
design-review finding O6, because the held way is released as the entry frees.

The specification now states that the home agent sends a HOME_DONE, and the
clusters the last SNOOP_ACK of an entry, only once the requester holds its data,
because the entry's line is open to the next request as soon as the entry frees
(*Snoop-filter slice: specification and floorplan*, section "Outcome table", and
*Snoop-filter slice: interface specification*, section "Response").

3. A write-back whose data a snoop took overwrites newer data
-------------------------------------------------------------

::

  cluster 1  RD_SHARED L1      miss, E {1}; store, DIRTY_EVICT L1 waits in its port
  cluster 0  RD_UNIQUE L1      serializes first: SNP_INV to {1}
  cluster 1  answers           from its write-back buffer, data to cluster 0 and memory
  cluster 0  store, DIRTY_EVICT L1   hit, WRITE_BACK (new data), completion
  cluster 1  DIRTY_EVICT L1    not a holder, WRITE_BACK with the old data
                               -> memory stale, no dirty copy left

The trace follows the earlier outcome table, which sent WRITE_BACK for a
DIRTY_EVICT that misses or comes from a cluster that is not a holder. The
cluster had already given its data to memory with its acknowledgement, so the
late write-back could only overwrite newer data.

The specification now sends nothing for such a DIRTY_EVICT and takes no entry
for it, like a CLEAN_EVICT in the same case (section "Outcome table"). The RTL
of serialization was changed to match. In the model, a DIRTY_EVICT from a
non-holder that still holds its data is an error, and the earlier rule fails on
"memory holds the latest data".

4. A back-invalidate answered without the dirty data lets a miss read stale memory
----------------------------------------------------------------------------------

::

  cluster 1  holds L1 dirty in E in way 1
  cluster 1  RD_SHARED L2      miss, victim way 1, BACK_INV L1 to {1}
  cluster 1  DIRTY_EVICT L1    waits in its port
  cluster 1  answers BACK_INV  keeps the data for its write-back, eviction entry frees
  cluster 0  RD_UNIQUE L1      miss, READ_UNIQUE before the WRITE_BACK
                               -> cluster 0 gets stale data

The data must reach memory with the acknowledgement, not with the later
write-back.

The specification now states that a snooped or back-invalidated cluster that
holds the line forwards or writes back its data before it acknowledges, and that
a cluster answers snoops and back-invalidates from its write-back buffer while
its own DIRTY_EVICT waits (section "Outcome table", and the interface
specification, section "Response"). With finding 3 this makes memory current
whenever an entry frees. Under the new rule the fault loses the data outright,
because the later DIRTY_EVICT comes from a non-holder and sends nothing.

5. Stage S must count the allocations in W
------------------------------------------

::

  cycle 4   S  port 0 RD_UNIQUE L1   takes tracker entry 0
  cycle 6   S  port 1 RD_UNIQUE L0   takes tracker entry 1, written by W in cycle 7
  cycle 7   S  port 1 RD_UNIQUE L1   entry 0 frees in this cycle, so no line match;
                                     entry 1 is not yet in the table
                                     -> entry 1 taken a second time

The specification stated what the match vector gains from W, but not that the
free-entry picks and the queue-slot checks in S must also take W's allocations
and writes off what is free.

The specification now states that stage S takes the tracker entry, eviction
entry and queue slots that the serialization in W has just taken off what is
free (section "Pipeline"). The serialization RTL already did so. The model
fails without each of these four bypasses.

6. A held entry that frees in the blocking cycle leaves no entry to park on
---------------------------------------------------------------------------

::

  cycle 6   S  port 1 RD_UNIQUE L0   miss in set 0, entry 1 holds way 0
  cycle 8   E  port 0 RD_UNIQUE L2   set 0, its only way held by entry 1, no victim
  cycle 9   S  port 0 RD_UNIQUE L2   blocked on every way held, entry 1 frees in
                                     this cycle and leaves the held-way vector
                                     -> no entry to park on

If S updated its held-way vector like its match vector, the port would have no
entry to park on. The RTL of the CAM also kept the match bits of freeing entries
in S, where the specification cleared them.

The specification now states that in stage S the match and held-way vectors
keep the bits of entries that free in that cycle, so a request that finds every
way held parks on the lowest holding entry and wakes in the next cycle, and a
request whose line matches a freeing entry parks on it and replays a cycle later
(section "Pipeline"). The pipeline model keeps both vectors so, and its match
check now includes the freeing entries.

Keeping the match bits changed what the three-line run reaches. There a miss
waited for the eviction entry only after its match bit on a freeing eviction
entry had been dropped. The earlier model, with that cover restricted to
requests that match no freeing entry, never hit it. We added the four-line run,
in which the wait is reached with the settled rule.

Deliberate faults
=================

Each fault was put into a copy of the model under ``build/model/`` and run at
the size named. The copies are not committed. Every fault fails. The states are
those explored until the failure, on two threads.

=========  ===========================================================  ===================  ====================================================  =========
model      fault                                                        run                  result                                                states
=========  ===========================================================  ===================  ====================================================  =========
message    a miss with a held victim sends no BACK_INV                  protocol_two_ways    invariant "inclusion" failed                          298
message    victim choice ignores held ways (finding O6)                 protocol_two_ways    back-invalidate of a line whose fill is in flight     127
message    DIRTY_EVICT leaves a way with no holder (finding O4)         protocol_two_ways    invariant "valid way has a holder" failed             396
message    read completes with no data source (finding 1)               protocol_two_ways    error at the free of the entry                        685
message    HOME_DONE before the fill (finding 2)                        protocol_two_ways    snoop reached a cluster whose fill is in flight       135
message    non-holder's DIRTY_EVICT sends WRITE_BACK with the data it   protocol_two_ways    invariant "memory holds the latest data" failed       31,903
           gave up, the earlier rule (finding 3)
message    write-back buffer keeps the data that a snoop took           protocol_two_ways    DIRTY_EVICT from a non-holder still holds dirty data  1,531
           (finding 3)
message    BACK_INV answered without the dirty data (finding 4)         protocol_two_ways    DIRTY_EVICT from a non-holder still holds dirty data  17,984
message    non-holder's DIRTY_EVICT takes an entry and sends nothing    protocol_two_ways    deadlock                                              14,127
pipeline   no merge from W in C and E                                   pipeline             S sees a set that differs from the sequential one     5,238
pipeline   no merge from W in E                                         pipeline             S sees a set that differs from the sequential one     6,073
pipeline   arbiter without the set rule (finding O1)                    pipeline             S sees a set that differs from the sequential one     4,155
pipeline   arbiter without the bank rule                                pipeline             one bank read and written in the same cycle           715
pipeline   vectors do not gain allocations in W (finding O2)            pipeline             match vector differs from the entries                 816
pipeline   S does not count W's tracker entry (finding 5)               pipeline             tracker entry taken while still in use                81,747
pipeline   S does not count W's eviction entry (finding 5)              pipeline_four_lines  eviction entry taken while still in use               60,536
pipeline   S does not count W's ordered-queue write (finding 5)         pipeline_four_lines  ordered queue written past its last slot              16,900
pipeline   S does not count W's home-queue write (finding 5)            pipeline             home queue written past its last slot                 1,223,353
pipeline   S clears held bits of freeing entries (finding 6)            pipeline             read of an undefined park entry                       1,369
pipeline   victim choice ignores held ways (finding O6)                 pipeline             victim way held by an entry                           1,735
pipeline   a parked port waits for a free event (finding L1)            pipeline             deadlock                                              1,395
=========  ===========================================================  ===================  ====================================================  =========

The eviction-entry fault passes at the four-line size with queues of one slot,
because a miss with a victim then always finds the queue slots taken by the miss
ahead of it. The ordered-queue fault also fails at the three-line size, after
1,034,074 states. The home-queue fault passes at the four-line size,
where the home queue never fills. Both therefore run at the size that reaches
them.

Cases for the testbench
=======================

Each counterexample above becomes a directed case. The first six come from the
findings, the others from the deliberate faults.

1. Hit after the other holder's CLEAN_EVICT. Cluster 1 reads line X (miss,
   READ_SHARED, completion). Cluster 1 then offers CLEAN_EVICT X on one port a
   few cycles after cluster 0 offers RD_SHARED X on another. Expect SNP_SHARED to
   {1} and no home request for the read, then the CLEAN_EVICT clearing cluster 1,
   so that a later RD_UNIQUE X from cluster 2 snoops {0} alone.
2. Completion held back. Cluster 1 reads X (miss, entry e), and the responder
   holds HOME_DONE for e. Cluster 0 reads X, and other clusters miss in X's set
   until every other way is held. Expect no snoop or BACK_INV of X before
   HOME_DONE of e is taken, the same-line read parked on e, and its SNP_SHARED to
   {1} from cycle e + 2 after the completion.
3. DIRTY_EVICT after a snoop took the line. Cluster 1 gets X in E. Cluster 0's
   RD_UNIQUE X serializes before cluster 1's DIRTY_EVICT X (SNP_INV to {1}).
   Expect cluster 1's DIRTY_EVICT to send no WRITE_BACK and leave the directory
   as it is, cluster 0's later DIRTY_EVICT X to send its own WRITE_BACK and
   invalidate the way, and a later read of X to wait for that completion alone.
4. DIRTY_EVICT behind a back-invalidate of its line. A miss evicts X held by
   cluster 1, and cluster 1's DIRTY_EVICT X arrives after the BACK_INV. Expect no
   WRITE_BACK and no change to the directory, and a read of X from another
   cluster, once the eviction entry has freed, to miss and send its READ. Repeat
   with every tracker entry pending and the home queue held full. The
   DIRTY_EVICT must then still serialize, which shows as a younger illegal
   opcode on its port being logged before any entry frees.
5. Last tracker entry taken back to back. With all tracker entries but one
   pending, two reads to different sets serialize in consecutive cycles. Expect
   the second to park on the tracker rather than reuse the entry, then to take
   the first entry that frees. Repeat with the eviction buffer (misses whose
   victims have holders, in two sets of one bank, one cycle apart) and with the ordered and
   home queues (credits and home ready held back).
6. Held entry freeing in the blocking cycle. All four ways of one set are held by
   outstanding reads. A fifth read to that set is timed, over a sweep of the
   completion delay, so that the lowest held entry frees in the cycle in which
   the fifth read is in S. Expect it to serialize within a few cycles of the
   free, evicting the freed way's line with a BACK_INV. Repeat with a read of the
   freeing entry's own line, which must serialize after the free and take its
   outcome from the directory as the entry left it.
7. Same-set pairs at spacings of one to four cycles (miss and miss, DIRTY_EVICT
   and read), which cover the set rule and both merges (finding O1).
8. Requests to two sets of one bank in consecutive cycles, which cover the bank
   rule.
9. Free and reallocation of one entry across two ports while a request to the
   reallocated line is in flight (finding O2).
10. DIRTY_EVICT by the only holder followed by misses in that set, which must
    never send a BACK_INV with an empty mask (finding O4).
11. A single active port whose request blocks on an entry in the cycle in which
    that entry frees (finding L1).
