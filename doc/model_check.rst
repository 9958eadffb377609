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

``make model`` runs them outside CI. It needs the Debian package ``rumur``
(``apt-get install rumur``). Each model is turned into C by rumur, compiled with
``cc -O2 -mcx16`` and run on two threads. A run fails on an error statement, a
failed invariant, a deadlock, a failed liveness property, a cover property that
is never hit, or when it has not finished after five minutes. The C code, the
verifiers and their logs, with the full trace of any failure, are written to
``build/model/``.

Results
=======

Times are wall-clock on two threads, including the liveness pass and excluding
about 20 s of compilation per run. The whole ``make model`` took six minutes.

========================  ============================================================  ==========  ======
run                       size                                                          states      time
========================  ============================================================  ==========  ======
protocol_two_ways         2 clusters, 3 lines in one set of 2 ways, 2 tracker entries,  1,635,269   137 s
                          1 eviction entry, 2 ordered-network slots, 1 home slot
protocol_one_way          as above with 3 lines in one way                              164,116     10 s
protocol_three_clusters   as above with 3 clusters and 2 lines in one way               517,506     38 s
pipeline                  2 ports with FIFOs of 2, 3 lines in 2 sets of 1 way in one    1,808,084   101 s
                          bank, 2 tracker entries, 1 eviction entry, ordered queue of
                          1 with 1 credit, home queue of 1, 3 requests between two
                          drained states
========================  ============================================================  ==========  ======

All four runs pass, and every cover property of both models is hit.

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
  any of the six blocking causes of the specification applies.
- The ordered network keeps serialization order towards each cluster. A cluster
  answers snoops and back-invalidates in any state, also while its own request
  to that line waits.
- Responses are per cluster and arrive in any order, which includes every way of
  combining them. The home agent serves its queue in order.

A message that no state expects is an error: a response to a free entry or from
a cluster that was not asked, a home request or completion for an entry that
does not wait for one, an ordered message with an empty mask, a back-invalidate
of a line whose fill is in flight, and a snoop or back-invalidate that reaches a
cluster whose fill of that line is in flight.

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
Three clusters with three lines in one way had not finished after fifteen
minutes.

Cover properties show that each size reaches a refill, a hit served from memory,
a back-invalidate to two clusters, evictions from clusters that are no longer
holders, snoops and back-invalidates answered from a write-back buffer, a
write-back entry that holds its way, and requests waiting on a matching entry
and on both queues. A cover that the size cannot reach is written as true for
that size: a snoop to two clusters needs three clusters, a wait on every way held
needs more clusters than ways, a wait for the tracker needs more lines than
tracker entries, and a wait for the eviction entry needs two more lines than
ways.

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
- In every stage the match vector loses the bits of entries that free in that
  cycle and then gains the allocations in W on its line. The held-way vector is
  kept the same way in R, C and E.
- S blocks on the first of the six causes, rewinds the port to the blocked
  request, cancels the port's younger requests in A to E and parks the port. A
  parked port tests its condition as a level every cycle.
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
match vector equals the entries             S's vector equals the sequential entries on its line, less those
                                            that free in that cycle (design-review finding O2)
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

Cover properties show merges from W in C and in E, a W of another set in the
same bank, skips for the set in R and the bank in S, a woken port served first,
rewinds that cancel younger requests, vectors losing a freed entry and gaining a
W allocation on their line, a victim with holders, and parks on a line match, on
every way held, on an entry that frees in the blocking cycle, and on each of the
four resources.

What the pipeline model leaves out:

- RD_SHARED and CLEAN_EVICT. The environment sends RD_UNIQUE and DIRTY_EVICT,
  which reach every outcome path (miss with and without victim, snoop, refill,
  eviction that clears and invalidates, write-back entry). With all four
  opcodes the model had not finished after ten minutes.
- A second way per set, so the NRU choice among ways is not exercised here. The
  message model covers victim choice among two ways.
- Clusters' caches and data. The message model covers them.
- Ports beyond two, FIFOs beyond two requests, and more than three requests
  between two drained states. The rounds repeat without limit, so the
  directory's history is unbounded.
- The port stage before A. A request that arrives is arbitrated in the next
  clock rule.
- Split responses. Each message is answered by one response.
- Message fields beyond kind, line and entry, the way mask, poisoned ways, error
  correction, illegal opcodes, AXI and both resets.

Decisions
=========

The specification does not settle the following, and we decided them as stated.

Message model:

- The requester takes its data when its entry frees. The response that frees a
  read's entry (the home completion or the last snoop acknowledgement) is sent
  only after the requester holds its data. See finding 2.
- A hit whose snooped holders no longer have the line is served from memory
  before the last acknowledgement. See finding 1.
- A cluster that holds dirty data writes it to memory before it acknowledges a
  snoop or back-invalidate. After SNP_SHARED it keeps a clean copy in S.
- A cluster whose DIRTY_EVICT waits answers snoops from its write-back buffer. A
  DIRTY_EVICT whose data was taken that way still sends WRITE_BACK and takes its
  entry, and the home agent writes nothing for it. See findings 3 and 4.
- A refill of RD_SHARED grants the way's state, so a way in E stays E.
- Inclusion is checked up to invalidations in flight, because the directory
  drops a holder at serialization while its SNP_INV or BACK_INV is still on the
  way.

Pipeline model:

- Stage S takes the allocations in W off the free tracker and eviction entries,
  and W's queue writes off the free queue slots. See finding 5.
- Stage S keeps the held-way bits of entries that free in that cycle, so a
  request that found every way held in E parks on the lowest of them and wakes in
  the next cycle. See finding 6.
- A parked port tests its condition on the registered tables without W's
  allocation. A port woken a cycle early only replays.
- W writes the macro whenever it holds a serialization, so the bank rule is
  checked against every write.

Findings
========

Each finding below was found as a counterexample. The model then took the
decision above and passes. The traces are shortened to the steps that matter.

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
copy. The specification's outcome table sends no home read for a hit with others
set, so nothing supplies the data. The specification must choose between two
fixes. Either the snoop path brings the data from memory when no snooped cluster
has a copy, before the last acknowledgement (our decision, which keeps the
outcome table), or a snoop response says that it carried no data and the slice
then sends a home read and waits for its completion.

2. A completion that overtakes the fill lets a snoop reach the requester first
------------------------------------------------------------------------------

::

  cluster 1  RD_SHARED L1      miss, READ_SHARED, entry 0 holds way 1
  home       completion        entry 0 frees, fill to cluster 1 still on its way
  cluster 0  RD_SHARED L1      hit, others {1}, SNP_SHARED to {1}
  cluster 1  snoop arrives     its fill of L1 is still in flight -> error

With a back-invalidate in place of the snoop, the same window brings back
design-review finding O6, because the held way is released as the entry frees.
The interface specification (section "Response") should state that HOME_DONE and
the acknowledgement that completes a snoop entry are sent only once the
requester holds its data.

3. A write-back whose data a snoop took overwrites newer data
-------------------------------------------------------------

::

  cluster 1  RD_SHARED L1      miss, E {1}; store, DIRTY_EVICT L1 waits in its port
  cluster 0  RD_UNIQUE L1      serializes first: SNP_INV to {1}
  cluster 1  answers           from its write-back buffer, data to cluster 0 and memory
  cluster 0  store, DIRTY_EVICT L1   hit, WRITE_BACK (new data), completion
  cluster 1  DIRTY_EVICT L1    not a holder, WRITE_BACK with the old data
                               -> memory stale, no dirty copy left

4. A back-invalidate answered without the dirty data lets a miss read stale memory
----------------------------------------------------------------------------------

::

  cluster 1  holds L1 dirty in E in way 1
  cluster 1  RD_SHARED L2      miss, victim way 1, BACK_INV L1 to {1}
  cluster 1  DIRTY_EVICT L1    waits in its port
  cluster 1  answers BACK_INV  keeps the data for its write-back, eviction entry frees
  cluster 0  RD_UNIQUE L1      miss, READ_UNIQUE before the WRITE_BACK
                               -> cluster 0 gets stale data

The specification sends WRITE_BACK for a DIRTY_EVICT that misses or comes from a
cluster that is no longer a holder, "because the data must reach memory".
Finding 4 shows that the data must reach memory earlier, with the
acknowledgement of the snoop or back-invalidate, and finding 3 shows that the
later WRITE_BACK must then write nothing. The outcome table stays as it is, but
its stated reason should change, and the interface specification and the
integration notes should state both rules for the clusters and the home agent.

5. Stage S must count the allocations in W
------------------------------------------

::

  cycle 4   S  port 0 RD_UNIQUE L1   takes tracker entry 0
  cycle 6   S  port 1 RD_UNIQUE L0   takes tracker entry 1, written by W in cycle 7
  cycle 7   S  port 1 RD_UNIQUE L1   entry 0 frees in this cycle, so no line match;
                                     entry 1 is not yet in the table
                                     -> entry 1 taken a second time

The specification states what the match vector gains from W, but not that the
free-entry picks and the queue-slot checks in S must also take W's allocations
and writes off what is free. The serialization RTL already does so. The
specification should state it.

6. A held entry that frees in the blocking cycle leaves no entry to park on
---------------------------------------------------------------------------

::

  cycle 6   S  port 1 RD_UNIQUE L0   miss in set 0, entry 1 holds way 0
  cycle 8   E  port 0 RD_UNIQUE L2   set 0, its only way held by entry 1, no victim
  cycle 9   S  port 0 RD_UNIQUE L2   blocked on every way held, entry 1 frees in
                                     this cycle and leaves the held-way vector
                                     -> no entry to park on

If S updated its held-way vector like its match vector, the port would have no
entry to park on. We keep those bits in S (the RTL of the CAM does the same), so
the port parks on the freeing entry and wakes in the next cycle. Replaying
without parking would be safe as well. The specification should name one of the
two.

We also note that the RTL keeps in S the match bits of entries that free in that
cycle, where the specification clears them. The request then parks and replays a
cycle later. This only costs time.

Deliberate faults
=================

Each model was run at its first size with a deliberate fault to show that it
fails. The faulty copies were made under ``build/model/`` and are not committed.

===========  ===========================================================  ==================================================  ========
model        fault                                                        result                                              states
===========  ===========================================================  ==================================================  ========
message      a miss with a held victim sends no BACK_INV                  invariant "inclusion" failed                        201
message      victim choice ignores held ways (finding O6)                 back-invalidate of a line whose fill is in flight   417
message      DIRTY_EVICT leaves a way with no holder (finding O4)         invariant "valid way has a holder" failed           92
message      read completes with no data source (finding 1)               error at the free of the entry                      761
message      HOME_DONE before the fill (finding 2)                        snoop reached a cluster whose fill is in flight     55
message      WRITE_BACK keeps data that a snoop took (finding 3)          invariant "memory holds the latest data" failed     46,462
message      BACK_INV answered without the dirty data (finding 4)         invariant "copies hold the latest data" failed      23,413
pipeline     no merge from W in C and E                                   S sees a set that differs from the sequential one   6,684
pipeline     no merge from W in E                                         S sees a set that differs from the sequential one   6,714
pipeline     arbiter without the set rule (finding O1)                    S sees a set that differs from the sequential one   4,127
pipeline     arbiter without the bank rule                                one bank read and written in the same cycle         2,215
pipeline     vectors do not gain allocations in W (finding O2)            match vector differs from the entries               471
pipeline     S does not count W's allocation (finding 5)                  tracker entry taken while still in use              28,524
pipeline     S clears held bits of freeing entries (finding 6)            read of an undefined park entry                     39,635
pipeline     victim choice ignores held ways (finding O6)                 victim way held by an entry                         9,095
pipeline     a parked port waits for a free event (finding L1)            deadlock                                            3,897
===========  ===========================================================  ==================================================  ========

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
   Expect cluster 1's DIRTY_EVICT to send WRITE_BACK with no directory change,
   cluster 0's later DIRTY_EVICT X to send its own WRITE_BACK and invalidate the
   way, both in serialization order on the home port, and a later read of X to
   wait for both completions.
4. DIRTY_EVICT behind a back-invalidate of its line. A miss evicts X held by
   cluster 1, and cluster 1's DIRTY_EVICT X arrives after the BACK_INV. Expect
   WRITE_BACK with no directory change, and a read of X from another cluster,
   once the eviction entry has freed, to miss and send its READ without waiting
   for that WRITE_BACK's completion. The bench's home model must accept that
   order.
5. Last tracker entry taken back to back. With all tracker entries but one
   pending, two reads to different sets serialize in consecutive cycles. Expect
   the second to park on the tracker rather than reuse the entry, then to take
   the first entry that frees. Repeat with the eviction buffer (misses with held
   victims) and with the ordered queue (credits held back).
6. Held entry freeing in the blocking cycle. All four ways of one set are held by
   outstanding reads. A fifth read to that set is timed, over a sweep of the
   completion delay, so that the lowest held entry frees in the cycle in which
   the fifth read is in S. Expect it to serialize within a few cycles of the
   free, evicting the freed way's line with a BACK_INV.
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
