===========
Model check
===========

Two Murphi models check the slice's protocol and pipeline at the smallest sizes
at which requests collide. The message model holds one directory set with its
clusters, networks and home agent, and serializes one request at a time. The
pipeline model runs stages R to W cycle by cycle with the port FIFOs, the entry
tables, the ordered queue and the home port, and compares every serialization
with a sequential directory. Both follow *Snoop-filter slice: specification and
floorplan* (sections "Protocol" and "Pipeline") and *Snoop-filter slice:
interface specification* (sections "Response" and "Home port").

``make model`` runs them outside CI. It needs the Debian package ``rumur`` and
installs nothing itself. When rumur is missing, every run fails with a message
that names the package, and ``make -C model deps`` installs it with
``apt-get``. Each model is turned into C by rumur, compiled with
``cc -O2 -mcx16`` and run on two threads. A run fails on an error statement, a
failed invariant, a deadlock, a failed liveness property, a cover property that
is never hit, or when it has not finished after five minutes. One run,
``protocol_two_ports``, takes each cluster's requests through two ports and
must fail. It passes only when the verifier stops on one of the errors that
design-review finding P1 describes (see finding 8), and it fails when the
verifier finds no error or another one. The C code, the verifiers and their
logs, with the full trace of any failure, are written to ``build/model/``.

Results
=======

The protocol rows come from one ``make model`` run of the models as committed,
and the pipeline rows from a later ``make -C model pipeline`` run of the
pipeline model with the home port of design-review finding P2. Each row is from
the run that it names. Times are wall-clock on two threads, including the
liveness pass and excluding about 20 s of compilation per run. The machine was
shared in both runs. The whole ``make model`` took 12 min 41 s, the later
``make -C model pipeline`` 8 min 52 s, and the longest single run 181 s.

===============================  ============================================================  ==========  ======
run                              size                                                          states      time
===============================  ============================================================  ==========  ======
protocol_two_ways                2 clusters, 3 lines in one set of 2 ways, 2 tracker entries,  2,420,530   181 s
                                 1 eviction entry, 2 ordered-network slots, 1 home slot,
                                 RD_SHARED behind a cluster's eviction
protocol_one_way                 as above with 3 lines in one way, and RD_SHARED or            349,913     20 s
                                 RD_UNIQUE behind a cluster's eviction
protocol_three_clusters          as the first with 3 clusters and 2 lines in one way           1,454,951   110 s
protocol_two_ports               as the first with each cluster's requests on two ports,       428         0 s
                                 expected to fail
pipeline                         2 ports with FIFOs of 2, 3 lines in 2 sets of 1 way in one    1,709,686   115 s
                                 bank, RD_UNIQUE and DIRTY_EVICT, 2 tracker entries, 1
                                 eviction entry, ordered queue of 1 with 1 credit, home
                                 port of 1 request of a serialization and the entry's
                                 request register, 3 requests between two drained states,
                                 no second wait
pipeline_second_wait             as above with RD_UNIQUE alone and the second wait             2,323,597   157 s
pipeline_four_lines              as the first with 4 lines (2 per set), RD_UNIQUE alone,       1,967,213   133 s
                                 ordered queue of 2, home port of 2, and no second wait
pipeline_four_lines_second_wait  as above with the second wait and 2 requests between two      438,589     21 s
                                 drained states
===============================  ============================================================  ==========  ======

All nine runs pass, and every cover property of both models is hit in every
run but ``protocol_two_ports``, which stops on "home read finds memory stale" as
expected. Its states are those explored until the error. Before a cluster's
second request, the message model had 1,697,871, 192,455 and 761,741 states at
its three sizes. The second request adds about 40% at the first size. Before
the acknowledgement types, the message model had 817,637, 92,883 and 330,020
states, and the pipeline model 1,447,878 and 1,570,069.

The round-robin pointer of the home port more than doubles the pipeline model's
states wherever entries' requests can meet. With the earlier home port, which
had no pointer, the three-line run with both opcodes and the second wait had
3,553,630 states and took 194 s, and the four-line run with the second wait
200,277 states. With the home port of finding P2, the three-line run with both
opcodes and the second wait has 8,334,726 states. Run once outside the limit,
on two threads beside another run on two, it passed with every cover hit after
546 s, of which the exploration took 132 s and the single-threaded liveness
pass the rest. That size is
therefore split into the runs ``pipeline`` (without the second wait, the same
states as before, because the pointer only moves for entries' requests) and
``pipeline_second_wait`` (RD_UNIQUE alone).

``pipeline_second_wait`` and the message model's first run are the closest to
the limit. On a heavily loaded machine either can run past five minutes and
fail. It should then be run again on a quieter machine, not given a longer
limit.

Message model
=============

``model/sf_protocol.m`` holds the directory of one set, with each valid way's
line, state (S or E) and sharer set, the tracker and eviction entries, the
ordered network, the response channels and the home agent. Each cluster has a
cache per line (I, S or E, with a dirty bit and one bit saying whether the copy
holds the value of the last store), up to two waiting requests, and per line a
buffer for modified data that it keeps for the home agent. Memory has the same
bit per line.

- A cluster in I may send RD_SHARED, a cluster in I or S may send RD_UNIQUE, and
  a holder may send CLEAN_EVICT (clean) or DIRTY_EVICT (dirty). A DIRTY_EVICT
  moves the data into the buffer. A clean copy may also be dropped without a
  request. A cluster in E may store.
- While its eviction of a line waits, a cluster may send a read of the same line
  (RD_SHARED, and RD_UNIQUE as well in the one-way run), which waits behind the
  eviction. Otherwise a cluster sends its next request only once the last one
  has serialized and any fill has arrived.
- Every request of one cluster enters through one port, so the older of a
  cluster's two requests serializes first. The oldest waiting request of any
  cluster may serialize next, which includes every order that arbitration can
  give between ports. Serialization is one atomic step that follows the
  specification's outcome table, and a request is not taken while any of the
  six blocking causes of the specification applies. A CLEAN_EVICT or
  DIRTY_EVICT from a cluster that is no longer a holder changes nothing, takes
  no entry and sends nothing.
- The ordered network keeps serialization order towards each cluster. A cluster
  answers snoops and back-invalidates in any state, also while its own request
  to that line waits. It answers ACK_DIRTY when it holds modified data, in its
  cache or in its buffer, ACK when it holds a clean copy, and ACK_NO_DATA
  otherwise. With ACK or ACK_DIRTY a snooped cluster passes its data to the
  requester. After ACK_DIRTY from its cache the data stays in the buffer. A
  cluster never writes memory.
- When its last acknowledgement arrives, a snoop's tracker entry sends its own
  WRITE_BACK naming the cluster of an ACK_DIRTY, or its own read for the
  requester when every acknowledgement was ACK_NO_DATA, and otherwise frees. An
  eviction entry sends its own WRITE_BACK after an ACK_DIRTY, and otherwise
  frees. An entry with a home request frees on its home completion and blocks
  its line until then.
- The home agent answers a WRITE_BACK by copying the named cluster's buffer
  into memory and a read by giving the requester memory's data, and then sends
  the home completion. It takes the entries' own requests and the head of the
  queue of serializations' requests in any order, which includes any priority
  of the port.
- A buffer empties when the home agent copies it, except while its cluster is
  still a holder and its DIRTY_EVICT of the line waits, which is the case after
  an SNP_SHARED. The buffer then stays full for the DIRTY_EVICT's own
  WRITE_BACK, which copies the same data a second time.
- Responses are per cluster and arrive in any order, which includes every way of
  combining them.

A message that no state expects is an error: an acknowledgement to a free entry,
to an entry that waits for the home agent or from a cluster that was not asked,
a second ACK_DIRTY for one entry, a home request or completion for an entry that
does not wait for one, an ordered message with an empty mask, a back-invalidate
of a line whose fill is in flight, a snoop or back-invalidate that reaches a
cluster whose fill of that line is in flight, a DIRTY_EVICT from a cluster that
is no longer a holder but still holds its dirty data, a WRITE_BACK that finds no
data at the named cluster, a WRITE_BACK that would replace newer data in memory,
and modified data that meets a full buffer of the same line.

The second ACK_DIRTY stays an error of the clusters in the model, since only the
exclusive owner holds modified data and answers once. From release 1.1 the
slice counts and logs it and otherwise acts as with one, which the bench's
directed cases check. The model does not send it, because a cluster that does
has already broken the protocol whose ownership the model checks.

The model can't send an ACK_DIRTY without a cluster at all. Each
acknowledgement in it is one cluster's answer, kept per entry and cluster, so it
names exactly the cluster that sends it. An empty mask is a sender's fault
outside the model, as a second ACK_DIRTY is. The model therefore does not check
release 1.4's change, which logs such a response as kind 3 and applies it as
an ACK with an empty mask. The testbench's directed cases check it.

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
memory holds the latest data            when no cluster holds the line dirty in its cache, or in a
                                        buffer that memory has not copied yet
requester has data when its entry       a read's entry frees only after a snooped cluster or the home
frees                                   agent gave the requester data
home reads find memory current          a home read never finds memory older than the last store
drains (liveness)                       from every state, a state with no request, entry, message or
                                        buffered data is reachable, so nothing waits forever and every
                                        modified line reaches memory
deadlock (rumur)                        no state has only transitions that lead back to itself
======================================  ==================================================================

The model runs at three sizes. Two ways let the victim choice pick between
ways, one way with three lines lets a second miss wait for the eviction entry,
and three clusters let a snoop and a back-invalidate go to two clusters.
Three clusters with three lines in one way had not finished after five minutes
before the acknowledgement types, with about 4.9 million states explored, and we
did not try that size again.

Cover properties show that each size reaches a refill, a back-invalidate to two
clusters, a CLEAN_EVICT and a DIRTY_EVICT from clusters that are no longer
holders, a DIRTY_EVICT that misses, snoops and back-invalidates answered from a
write-back buffer, a write-back entry that holds its way, and requests waiting
on a matching entry and on both queues. For the new acknowledgements they show:

- a snoop answered with ACK_NO_DATA while the snooped cluster's CLEAN_EVICT
  waits, and the entry's home read for the requester that follows;
- the entry's WRITE_BACK after SNP_SHARED and after SNP_INV of a modified owner;
- an eviction entry's WRITE_BACK of a modified victim, and a read of the
  victim's line that waits for it;
- a DIRTY_EVICT that still finds its cluster a holder after SNP_SHARED, and
  its WRITE_BACK of the data that the snoop's entry has already written back
  (design-review finding P3);
- an entry's own request waiting beside a queued request of a serialization.

For a cluster's two requests they show a read waiting behind its cluster's
eviction, a CLEAN_EVICT and a DIRTY_EVICT of a holder serializing ahead of the
cluster's read, and that read waiting on the DIRTY_EVICT's tracker entry until
its write-back has completed.

A cover that the size cannot reach is written as true for that size: a snoop to
two clusters needs three clusters, a wait on every way held needs more clusters
than ways, a wait for the tracker needs more lines than tracker entries, and a
wait for the eviction entry needs two more lines than ways.

What the message model leaves out:

- The pipeline, the number of ports and all timing. The pipeline model covers
  them. The message model keeps only the order of each cluster's requests.
- The way mask, poisoned ways, error correction, illegal opcodes, AXI, both
  resets and stale responses.
- The deterministic victim choice. Any invalid way is taken first, and
  otherwise any allocatable way may be the victim, which includes the
  specification's NRU rule.
- More than two requests per cluster, and a second request other than a read of
  the line that the cluster's waiting eviction drops. A cluster waits for its
  fill before it sends the next request, but not for the completion of its
  write-back. RD_UNIQUE waits behind an eviction only in the one-way run,
  because with it the two-way run had 3.4 million states and had not finished
  its liveness pass after five minutes.
- Data beyond one bit per copy, per buffer and per line of memory. A store makes
  every other copy stale, which finds a stale read but not a value written
  twice.
- Requester tags and the fields of home requests other than kind, line, entry
  and named cluster.
- Acknowledgements that name clusters which are not pending. The specification
  counts them towards the entry's choice, and the model treats them as an error
  of the clusters.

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
- An entry that waits for acknowledgements (a snoop's tracker entry or an
  eviction entry) may be answered in two ways: acknowledgements that free it, or
  acknowledgements that ask for the home agent (an ACK_DIRTY, or ACK_NO_DATA
  alone on a snoop). The model does not tell the acknowledgement types apart.
  Applied in the next cycle, the second kind leaves the entry valid and wanting
  the home port, and the entry then waits for its home completion.
- The home port has a queue of serializations' requests, an output register that
  the home agent takes, and a one-request register for the entries, as in the
  RTL after design-review finding P2. An entry that wants the port is picked
  into that register from the registered flags, round robin over the tracker
  entries and then the eviction entries, starting after the entry picked last
  (after reset, at entry 0). A new pick is made as the register empties into the
  output register, in the same edge. At three entries the pointer takes three
  values.
- The output register is loaded whenever it is free and a request waits. W's
  request counts as waiting in its own cycle. The entry's request goes first,
  unless the last load was an entry's request that went while a serialization's
  waited, in which case the queue's head goes next. That turn is recorded at
  each load and kept while the output register is full. When only one kind
  waits it goes. When the output register takes a serialization's request and
  the queue is empty, it takes W's request directly. While both kinds wait, the
  port therefore alternates between them. An entry whose last acknowledgement is
  taken at edge e, with the port free, is presented in cycle e + 3, as the
  interface specification states. The home queue's size counts the
  serializations' requests in the queue and in the output register, as the
  specification does.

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
output order                                each ordered message, and each home request of a serialization,
                                            leaves in serialization order
entry's home request                        an entry's own request reaches the home agent only while its
                                            entry is valid and waits for it
home queue never exceeds its size           the requests of serializations in the queue and in the output
                                            register never outnumber the queue's size
queue's turn only while the queue holds a   the turn that an entry's request gives the queue is only recorded
request                                     while a serialization's request waits in the queue
macros hold the sequential directory        every set not in W equals the sequential directory
single owner, line in one way, valid way    as in the message model, on the directory
has a holder
drains (liveness)                           every state can drain, so a parked port always wakes (finding L1)
deadlock (rumur)                            the environment stops after each round, so a port that never wakes
                                            leaves a state whose only transition changes nothing
==========================================  ==================================================================

The model runs at two sizes. Three lines with RD_UNIQUE and DIRTY_EVICT reach
every outcome path and every park cause but one. That size runs twice: with both
opcodes and no second wait, and with RD_UNIQUE alone and the second wait, where
two entries' requests and a serialization's meet at the home port. Four lines,
two in each set, let an eviction in one set be in flight while a miss in the
other set needs the eviction entry. With two slots in both queues, two misses
with victims also serialize in consecutive cycles, so S must take W's eviction
entry off what is free. The four-line size runs twice: with three requests a
round and no second wait, and with two requests a round and the second wait. The
second run reaches a miss parked on the eviction buffer while the eviction entry
waits for its write-back's completion.

The three-line size with the second wait is also the smallest that shows a
serialization blocked on the home queue while an entry's request goes first. The
home port then holds one request of a serialization, so two tracker entries
suffice. In the shortest trace (32 rules on one thread, found with the earlier
home port and equally valid now, because the queue is owed no turn), port 0's
miss of L2 evicts its own L0 and takes the home port. Its completion frees its
tracker entry, and the eviction entry's acknowledgements ask for the home agent.
The eviction entry's WRITE_BACK enters the output register in the cycle in which
the READ_UNIQUE of port 0's next miss (L1) enters the queue, and port 0's refill
of L2 then parks on the full home queue. The eviction entry's WRITE_BACK has
thereby given the queue its turn, so the READ_UNIQUE goes next even if another
entry's request waits by then.

Cover properties show merges from W in C and in E, a W of another set in the
same bank, skips for the set in R and the bank in S, a woken port served first,
rewinds that cancel younger requests, vectors losing a freed entry and gaining a
W allocation on their line, a victim with holders, a DIRTY_EVICT from a port
that is not a holder, and parks on a line match, on every way held, on a
matching entry and on a held entry that free in the blocking cycle, and on each
of the four resources. For the home port they show:

- an entry's request taken into the output register while a serialization's
  request waits;
- a serialization's request taking its turn while an entry's request waits in
  its register, so the port alternates;
- a round-robin pick that passes a lower entry that wants the port;
- a port parked on the home queue while an entry's request holds the output
  register and a serialization's request waits behind it.

Both second-wait sizes reach all four. A cover that the size cannot reach is
written as true for that size: a wait for the eviction entry needs two sets with
two lines each, a park on the tracker and a non-holder's DIRTY_EVICT need
DIRTY_EVICT, a park on the home queue needs fewer home slots than tracker
entries, because each serialization's home request holds an entry, and the
covers of the entries' requests need the second wait. Because a round starts
drained, a port blocks only on another request of its own round, so a woken port
served first and a rewind that cancels a younger request need three requests a
round, and a park on the ordered queue needs more requests a round than queue
slots.

What the pipeline model leaves out:

- RD_SHARED and CLEAN_EVICT. The environment sends RD_UNIQUE and DIRTY_EVICT,
  which reach every outcome path (miss with and without victim, snoop, refill,
  eviction that clears and invalidates, write-back entry, eviction from a port
  that is not a holder). With all four opcodes an earlier model had not
  finished after ten minutes.
- A second way per set, so the NRU choice among ways is not exercised here. The
  message model covers victim choice among two ways.
- Clusters' caches and data, and the kind of an entry's home request. Every
  entry's request is a WRITE_BACK here, which is the same to the port. The
  message model covers the kinds.
- Ports beyond two, FIFOs beyond two requests, and more than three requests
  between two drained states. The rounds repeat without limit, so the
  directory's history is unbounded.
- Four lines with DIRTY_EVICT. That run had not finished within five minutes,
  so the four-line runs send RD_UNIQUE alone.
- The second wait with three requests a round at four lines. That run explored
  5,182,471 states in 88 s and had not finished its liveness pass after five
  minutes. With the second wait for eviction entries alone it passed with
  4,142,381 states in 259 s, and with FIFOs of one place in 242 s, both too
  close to the limit. The second wait at four lines is therefore checked with
  two requests a round.
- Both opcodes with the second wait at three lines. That size passed once in
  546 s, over the limit (see "Results"), so DIRTY_EVICT is checked without the
  second wait and the second wait with RD_UNIQUE alone. The DIRTY_EVICT's
  write-back is a serialization's home request like a miss's read, which
  RD_UNIQUE brings to the port as well.
- The bounds on the home port's waits. The model has the port's rule, but its
  home agent may hold off for ever, and the liveness property only asks that
  every state can drain. No model counts a wait in transfers, and the home
  port's deliberate faults fail only on covers and on the turn's invariant.
  The bench checks both bounds in every run and measures them under a slow
  home agent.
- The port stage before A. A request that arrives is arbitrated in the next
  clock rule.
- Split responses. Each message is answered by one response, and each second
  wait by one completion.
- Message fields beyond kind, line and entry, the way mask, poisoned ways, error
  correction, illegal opcodes, AXI, both resets and stale responses.

Decisions
=========

The specification does not settle the following, and we decided them as stated.

Message model:

- The requester takes its data at the moment its entry frees, as one atomic
  step. This is the latest point that the specification allows (finding 2).
- After SNP_SHARED a cluster keeps a clean copy in S, also after it answered
  ACK_DIRTY. The modified data then waits in its buffer for the entry's
  WRITE_BACK.
- A cluster whose buffer memory has already copied, after an SNP_SHARED, still
  answers a later SNP_INV of the line with ACK_DIRTY. The snoop's entry then
  writes the same data back once more, and the buffer empties.
- A refill of RD_SHARED grants the way's state, so a way in E stays E.
- Inclusion is checked up to invalidations in flight, because the directory
  drops a holder at serialization while its SNP_INV or BACK_INV is still on the
  way.

Pipeline model:

- W writes the macro whenever it holds a serialization, where the specification
  writes only on a change, so the bank rule is checked against every write.

Findings
========

Each finding below was shown as a counterexample or a reachable case, and the
specification now settles it. The traces are shortened to the steps that matter.
The models follow the settled specification and pass, and each model fails again
when the fault is put back (see "Deliberate faults"). Findings 1 and 4 were
first settled by clusters that wrote memory themselves. The specification has
since moved every write-back and every read for a requester onto the slice's
home port, and finding 7 shows what fails without it. Findings 8 and 9 were
first found by reading, as design-review findings P1 and P3, and the message
model was then extended to reach them.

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

The specification first let the requester's data come from memory before the
last acknowledgement, through no defined path. It now has such a cluster answer
ACK_NO_DATA, and a snoop's entry whose acknowledgements are all ACK_NO_DATA
sends a home read for the requester and frees on its completion
(*Snoop-filter slice: specification and floorplan*, section "Data and
acknowledgements"). The outcome table is unchanged. The model fails when a
requester's entry frees before the requester has data.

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
clusters the last acknowledgement of a snoop, only once the requester holds its
data, because the entry's line is open to the next request as soon as the entry
frees (*Snoop-filter slice: specification and floorplan*, section "Data and
acknowledgements", and *Snoop-filter slice: interface specification*, section
"Response").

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
cluster's data had already reached memory through the snoop, so the late
write-back could only overwrite newer data.

The specification now sends nothing for such a DIRTY_EVICT and takes no entry
for it, like a CLEAN_EVICT in the same case (section "Outcome table"). The RTL
of serialization was changed to match. Now the cluster answers ACK_DIRTY, and
the snoop's entry writes the buffer back before it frees. In the model, a
DIRTY_EVICT from a non-holder that still holds its data is an error, and the
earlier rule now fails on a WRITE_BACK that finds no data while memory is stale.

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

The specification first had the cluster write its data back before it
acknowledged. It now has the cluster answer ACK_DIRTY and keep the data, also
from the write-back buffer of its waiting DIRTY_EVICT, and the eviction entry
sends a WRITE_BACK naming that cluster and blocks the victim's line until the
home completion (section "Data and acknowledgements", and the interface
specification, section "Response"). With finding 3 this makes memory current
whenever an entry frees. Without the eviction entry's write-back the fault
loses the data outright, because the later DIRTY_EVICT comes from a non-holder
and sends nothing.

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

7. Acknowledgements without the entry's own home request lose data
-------------------------------------------------------------------

Once clusters no longer write memory, the entries' own home requests carry
every modified line to memory and every read that no cluster supplied. We ran
the message model once with each of them removed (``ENTRY_WRITE_BACK=0`` and
``ENTRY_HOME_READ=0`` on the command line of ``run_model.sh``, so the committed
model is never changed) and with each of two narrower faults.

Without the home read for the requester, at size ``protocol_two_ways``, the run
fails on "requester's entry freed before it had data" after 731 states, with a
trace of 9 steps:

::

  cluster 1  RD_SHARED L1      miss, way 1 = E {1}, READ_SHARED, completion
  cluster 1  CLEAN_EVICT L1    copy dropped, request waits in its port
  cluster 0  RD_SHARED L1      serializes first: hit, others {1}, SNP_SHARED to {1}
  cluster 1  answers           ACK_NO_DATA, the last acknowledgement
                               -> the entry frees, cluster 0 has no data

Without the write-back, at the same size, the run fails after 3,007 states,
with a trace of 11 steps. The error is "DIRTY_EVICT from a non-holder still
holds dirty data", which stands for data that no request will ever take to
memory:

::

  cluster 1  RD_SHARED L1      miss, way 1 = E {1}, READ_SHARED, completion
  cluster 1  store, DIRTY_EVICT L1   data in the write-back buffer, request waits
  cluster 0  RD_UNIQUE L1      serializes first: hit, SNP_INV to {1}, way 1 = E {0}
  cluster 1  answers           ACK_DIRTY from its buffer, data passed to cluster 0
                               -> the entry frees, memory is stale
  cluster 1  DIRTY_EVICT L1    not a holder, sends nothing, buffer still full

When the late DIRTY_EVICT also drops its buffer, the same trace fails on the
invariant "memory holds the latest data" after 2,347 states.

Without the eviction entry's write-back alone, one run on one thread fails after
12,657 states with a trace of 15 steps, again on "DIRTY_EVICT from a non-holder
still holds dirty data":

::

  cluster 1  RD_SHARED L1      miss, way 1 = E {1}, completion
  cluster 0  RD_SHARED L0      miss, way 0 = E {0}, completion
  cluster 0  store, DIRTY_EVICT L0   data in the write-back buffer, request waits
  cluster 1  RD_SHARED L2      miss, victim way 0, BACK_INV L0 to {0}
  cluster 0  answers           ACK_DIRTY from its buffer
                               -> the eviction entry frees, memory is stale
  cluster 0  DIRTY_EVICT L0    not a holder, sends nothing, buffer still full

An earlier run of the same fault on two threads found the modified victim in
the cache instead, and failed on "home read finds memory stale" after a trace of
17 steps: cluster 1 holds L1 modified in E, a miss of L2 evicts it, cluster 1
answers ACK_DIRTY and keeps the data, the eviction entry frees, and cluster 0's
RD_UNIQUE L1 then misses and reads memory.

The specification now has both requests (section "Data and acknowledgements"),
and the committed model passes with them.

8. A read that passes its cluster's own eviction loses the cluster's new copy
-----------------------------------------------------------------------------

Design-review finding P1 was found by reading, with the specification's
refill paragraph allowing a cluster's CLEAN_EVICT to wait behind its own later
read. The message model then gave each cluster one request at a time, so it
could not reach the case. It now lets a cluster send a read of a line while its
eviction of that line waits. With ``CLUSTER_ORDER=0`` the two requests act as if
they entered on two ports, and either may serialize first. That run stops on
"home read finds memory stale" after a trace of 9 steps:

::

  cluster 1  RD_SHARED L1      miss, way 0 = E {1}, READ_SHARED, completion
  cluster 1  store, DIRTY_EVICT L1   data in the write-back buffer, request waits
  cluster 1  RD_SHARED L1      on the other port, serializes first: hit,
                               requester the only holder, refill READ_SHARED
  home       takes READ_SHARED -> memory is stale

With DIRTY_EVICT switched off in a copy, the same run fails on the invariant
"inclusion" after a trace of 10 steps:

::

  cluster 1  RD_SHARED L1      miss, way 0 = E {1}, READ_SHARED, completion
  cluster 1  CLEAN_EVICT L1    copy dropped, request waits
  cluster 1  RD_SHARED L1      on the other port, serializes first: refill,
                               READ_SHARED, completion, cluster 1 holds L1 in E
  cluster 1  CLEAN_EVICT L1    serializes, cluster 1 still a holder: cleared,
                               way 0 invalid
                               -> cluster 1 holds L1, the directory does not list it

A later RD_UNIQUE of L1 from another cluster would then miss and send no
snoop, as the review's case has it.

The specification now requires every request of one cluster to enter through
one port (section "Ordering", and the interface specification, section
"Request ports"), and the refill no longer assumes a queued eviction. The
committed model keeps each cluster's requests in order and passes at all three
sizes with a read behind every kind of eviction. ``make model`` also runs
``protocol_two_ports``, which must stop on one of the three errors above, so
the model is seen to find the failure whenever it runs.

9. A DIRTY_EVICT after SNP_SHARED writes back a second time
-----------------------------------------------------------

Design-review finding P3 was also found by reading. An SNP_SHARED leaves its
cluster a holder, so a DIRTY_EVICT that waited behind it still clears the
cluster and sends its own WRITE_BACK. The earlier model already did so, but its
home agent had emptied the buffer at the snoop's write-back and wrote nothing
for the second one. The specification now has the cluster keep the buffer for
both write-backs (section "Outcome table" and section "Data and
acknowledgements"), and the model follows it. Covers show that every size
reaches the second write-back, and a copy that stops there gives the shortest
way to it, 14 steps at size ``protocol_two_ways``:

::

  cluster 1  RD_SHARED L1      miss, way 1 = E {1}, READ_SHARED, completion
  cluster 1  store, DIRTY_EVICT L1   data in the write-back buffer, request waits
  cluster 0  RD_SHARED L1      serializes first: hit, SNP_SHARED to {1},
                               way 1 = S {0, 1}
  cluster 1  answers           ACK_DIRTY from its buffer
  home       takes the entry's WRITE_BACK, memory current, buffer kept
                               -> completion, the entry frees
  cluster 1  DIRTY_EVICT L1    still a holder: cleared, way 1 = S {0},
                               WRITE_BACK naming cluster 1
  home       takes it          the same data again, buffer empty

Every invariant holds with the second write-back, and the home agent checks
that no write-back replaces newer data in memory. Another cluster can own the
line only after an SNP_INV to cluster 1, after which the DIRTY_EVICT sends
nothing.

Deliberate faults
=================

Each fault was put into a copy of the model under ``build/`` and run at the
size named, except the first two and the first of finding 8, which set a
constant of the committed model on the command line. The copies are not
committed. Every fault fails. The states are those explored until the failure,
on two threads, so a second run can stop at another state or on another error.
The last three rows come from the pipeline model as committed. The first two
rows, the rows of findings 8 and 9 and the two rows of
``pipeline_four_lines_second_wait`` come from the models before the home port
of design-review finding P2, and the others from the models before a cluster's
second request and the four-line run with the second wait. We did not repeat
them. Rows at ``pipeline`` were run at the three-line size with both opcodes
and the second wait, which that run had until the home port changed.

=========  ===========================================================  ===============================  ====================================================  =========
model      fault                                                        run                              result                                                states
=========  ===========================================================  ===============================  ====================================================  =========
message    no entry's write-back after ACK_DIRTY (``ENTRY_WRITE_BACK``  protocol_two_ways                DIRTY_EVICT from a non-holder still holds dirty data  186
           0, finding 7)
message    no snoop entry's home read after ACK_NO_DATA alone           protocol_two_ways                requester's entry freed before it had data            691
           (``ENTRY_HOME_READ`` 0, findings 1 and 7)
message    no eviction entry's write-back (finding 7)                   protocol_two_ways                DIRTY_EVICT from a non-holder still holds dirty data  10,371
message    no snoop entry's write-back, and a late DIRTY_EVICT drops    protocol_two_ways                invariant "memory holds the latest data" failed       2,347
           its buffer (finding 7)
message    a cluster that answers from its write-back buffer drops      protocol_two_ways                invariant "memory holds the latest data" failed       667
           the data (finding 4)
message    non-holder's DIRTY_EVICT sends WRITE_BACK, the earlier rule  protocol_two_ways                WRITE_BACK finds no data while memory is stale        25,126
           (finding 3)
message    non-holder's DIRTY_EVICT takes an entry and sends nothing    protocol_two_ways                deadlock                                              609
message    a miss with a held victim sends no BACK_INV                  protocol_two_ways                invariant "inclusion" failed                          119
message    victim choice ignores held ways (finding O6)                 protocol_two_ways                back-invalidate of a line whose fill is in flight     508
message    DIRTY_EVICT leaves a way with no holder (finding O4)         protocol_two_ways                invariant "valid way has a holder" failed             92
message    HOME_DONE before the fill (finding 2)                        protocol_two_ways                snoop reached a cluster whose fill is in flight       55
message    a cluster's eviction and its later read on two ports         protocol_two_ports               home read finds memory stale                          428
           (``CLUSTER_ORDER`` 0, finding 8)
message    as above, with DIRTY_EVICT switched off (finding 8)          protocol_two_ports               invariant "inclusion" failed                          1,336
message    a snoop's write-back empties the buffer of a waiting         protocol_two_ways                write-back names a cluster that holds no data         13,135
           DIRTY_EVICT, as the earlier model did (finding 9)
pipeline   no merge from W in C and E                                   pipeline                         S sees a set that differs from the sequential one     317
pipeline   no merge from W in E                                         pipeline                         S sees a set that differs from the sequential one     6,676
pipeline   arbiter without the set rule (finding O1)                    pipeline                         S sees a set that differs from the sequential one     212
pipeline   arbiter without the bank rule                                pipeline                         one bank read and written in the same cycle           4,019
pipeline   vectors do not gain allocations in W (finding O2)            pipeline                         match vector differs from the entries                 6,904
pipeline   S does not count W's tracker entry (finding 5)               pipeline                         tracker entry taken while still in use                30,831
pipeline   S does not count W's eviction entry (finding 5)              pipeline_four_lines              eviction entry taken while still in use               39,736
pipeline   S does not count W's ordered-queue write (finding 5)         pipeline_four_lines              ordered queue written past its last slot              1,360,591
pipeline   S does not count W's home-queue write (finding 5)            pipeline                         invariant "home queue never exceeds its size" failed  25,046
pipeline   S clears held bits of freeing entries (finding 6)            pipeline                         read of an undefined park entry                       23,900
pipeline   victim choice ignores held ways (finding O6)                 pipeline                         victim way held by an entry                           3,373
pipeline   a parked port waits for a free event (finding L1)            pipeline                         deadlock                                              29,677
pipeline   home queue counted without its output register               pipeline                         invariant "home queue never exceeds its size" failed  940
pipeline   an entry frees at acknowledgements that ask for the home     pipeline                         entry's home request for an entry that does not wait  54,568
           agent
pipeline   S does not count W's eviction entry (finding 5)              pipeline_four_lines_second_wait  eviction entry taken while still in use               10,336
pipeline   S takes an eviction entry that waits for its write-back's    pipeline_four_lines_second_wait  eviction entry taken while still in use               54,800
           completion as free
pipeline   an entry's request waits behind queued serialization         pipeline_second_wait             cover "entry's request passes a queued request" not   2,299,153
           requests                                                                                      hit
pipeline   entries first and the lowest entry first, the home port      pipeline_second_wait             cover "serialization's request takes its turn" not    2,323,705
           before finding P2                                                                             hit
pipeline   the queue's turn kept after the queue's head goes            pipeline_second_wait             invariant "queue's turn only while the queue holds a  58,491
                                                                                                         request" failed
=========  ===========================================================  ===============================  ====================================================  =========

Before the acknowledgement types, the eviction-entry fault passed at the
four-line size with queues of one slot, because a miss with a victim then always
found the queue slots taken by the miss ahead of it. The ordered-queue fault
also failed at the three-line size, and the home-queue fault passed at the
four-line size, where the home queue never fills. We did not repeat these three
observations, and we run each fault at the size that reaches it.

The home port's faults fail only on covers or on the turn's invariant. Entries
first with the lowest entry first also leaves the cover of a round-robin pick
that passes a lower entry unhit. No order of the port deadlocks the model or stops it from draining,
because its home agent may take any request at any time, so the model shows
that the rule is reached, not that the waits are bounded.

Cases for the testbench
=======================

Each counterexample above becomes a directed case. Cases 1 to 6 come from
findings 1 to 6, cases 12 and 13 from finding 7, case 19 from finding 8, case 15
from finding 9, and the others from the deliberate faults. The responder answers
as each case says and otherwise with ACK.

1. Hit after the other holder's CLEAN_EVICT. Cluster 1 reads line X (miss,
   READ_SHARED, completion). Cluster 1 then offers CLEAN_EVICT X on one port a
   few cycles after cluster 0 offers RD_SHARED X on another. Expect SNP_SHARED
   to {1}. The responder answers ACK_NO_DATA for cluster 1. Expect a home
   READ_SHARED of X for cluster 0, with its tag, from the snoop's entry, and the
   entry to free only a cycle after its HOME_DONE. The CLEAN_EVICT then clears
   cluster 1, so that a later RD_UNIQUE X from cluster 2 snoops {0} alone.
2. Completion held back. Cluster 1 reads X (miss, entry e), and the responder
   holds HOME_DONE for e. Cluster 0 reads X, and other clusters miss in X's set
   until every other way is held. Expect no snoop or BACK_INV of X before
   HOME_DONE of e is taken, the same-line read parked on e, and its SNP_SHARED to
   {1} from cycle e + 2 after the completion.
3. DIRTY_EVICT after a snoop took the line. Cluster 1 gets X in E. Cluster 0's
   RD_UNIQUE X serializes before cluster 1's DIRTY_EVICT X (SNP_INV to {1}), and
   the responder answers ACK_DIRTY for cluster 1. Expect a home WRITE_BACK of X
   naming cluster 1 and the snoop's entry, with tag zero, and the entry to free a
   cycle after its HOME_DONE. Expect cluster 1's DIRTY_EVICT to send nothing and
   leave the directory as it is, cluster 0's later DIRTY_EVICT X to send its own
   WRITE_BACK and invalidate the way, and a later read of X to wait for that
   completion alone. Repeat with ACK in place of ACK_DIRTY, where the entry frees
   at the acknowledgement and sends no home request.
4. DIRTY_EVICT behind a back-invalidate of its line. A miss evicts X held by
   cluster 1, and cluster 1's DIRTY_EVICT X arrives after the BACK_INV. The
   responder answers ACK_DIRTY. Expect a home WRITE_BACK of X naming cluster 1
   and eviction entry 32 + i, with tag zero, and then no WRITE_BACK and no change
   to the directory for the DIRTY_EVICT. A read of X from another cluster must
   park on the eviction entry until a cycle after its HOME_DONE, then miss and
   send its READ. Repeat with every tracker entry pending and the home queue held
   full. The DIRTY_EVICT must then still serialize, which shows as a younger
   illegal opcode on its port being logged before any entry frees.
5. Last tracker entry taken back to back. With all tracker entries but one
   pending, two reads to different sets serialize in consecutive cycles. Expect
   the second to park on the tracker rather than reuse the entry, then to take
   the first entry that frees. Repeat with the eviction buffer (misses whose
   victims have holders, in two sets of one bank, one cycle apart) and with the
   ordered and home queues (credits and home ready held back).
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
12. Modified victim in a cache. Cluster 1 holds X modified in E, and a miss of
    another line in X's set evicts X. The responder answers ACK_DIRTY. Expect a
    home WRITE_BACK of X naming cluster 1 and entry 32 + i. A RD_UNIQUE X from
    cluster 0, offered just after the BACK_INV, must park on the eviction entry
    and send its READ_UNIQUE only after the write-back's HOME_DONE (finding 7).
13. Modified victim in a write-back buffer. As case 12, but cluster 1's
    DIRTY_EVICT X waits in its port, parked behind another request, when the
    BACK_INV arrives. Expect the eviction entry's WRITE_BACK naming cluster 1,
    and nothing for the DIRTY_EVICT when it serializes after the entry frees
    (finding 7).
14. SNP_SHARED of a modified owner. Cluster 1 holds X in E, and cluster 0's
    RD_SHARED X snoops {1}. The responder answers ACK_DIRTY. Expect the snoop's
    WRITE_BACK naming cluster 1 with tag zero, the entry to free a cycle after
    its HOME_DONE, and the way in S with {0, 1}. A read of X from cluster 2
    offered meanwhile parks until then.
15. SNP_SHARED while the owner's DIRTY_EVICT waits. As case 14, but cluster 1's
    DIRTY_EVICT X waits in its port when the snoop arrives. Expect the snoop's
    WRITE_BACK naming cluster 1, then, when the DIRTY_EVICT serializes, cluster
    1 cleared, the way still valid in S with {0}, and a second WRITE_BACK of X
    naming cluster 1 with a tracker entry of its own (finding 9). A later
    RD_UNIQUE X from cluster 2 must snoop {0} alone. Case 1 is the same
    meeting with a CLEAN_EVICT, which clears cluster 1 and sends nothing.
16. Entry's request ahead of the queue. Hold home ready low while one request of
    a serialization is presented and another waits, and let an eviction entry's
    ACK_DIRTY arrive. Expect the entry's WRITE_BACK to be presented next, ahead
    of the waiting request, and a request that needs the home port to park on
    the home queue (cause 6) until a request of a serialization is taken. The
    smallest trace is a refill by the cluster that has just been given the line
    (pipeline fault "an entry's request waits behind queued serialization
    requests").
17. Home queue size. With home ready low and an entry's request presented, four
    requests of serializations wait and a fifth parks. With the output register
    holding a request of a serialization, three more wait and the next parks
    (pipeline fault "home queue counted without its output register").
18. Line blocked through the second wait. After an eviction entry's or a
    snoop's ACK_DIRTY, a request to that entry's line parks on the entry until a
    cycle after its HOME_DONE, over a sweep of the completion delay (pipeline
    fault "an entry frees at acknowledgements that ask for the home agent").
19. A cluster's eviction and its read on one port. Cluster 1 reads X (miss,
    READ_SHARED, completion), so X is in E with {1}. Cluster 1 then offers
    CLEAN_EVICT X and RD_SHARED X back to back on its port. Expect the
    CLEAN_EVICT to serialize first and invalidate the way, and the read to miss
    and send a READ_SHARED from a new allocation. A later RD_UNIQUE X from
    cluster 2 must snoop {1}. Repeat after cluster 1 has modified X, with
    DIRTY_EVICT X in place of the CLEAN_EVICT. Expect its WRITE_BACK, the read
    parked on the DIRTY_EVICT's tracker entry until a cycle after its
    HOME_DONE, and then the read's READ_SHARED (finding 8).
20. Eviction entry in its second wait while a miss needs it. With all eviction
    entries but one pending, a miss evicts a modified victim, answered
    ACK_DIRTY, and a further miss whose victim has holders serializes while
    that eviction entry waits for its write-back's HOME_DONE. Expect the second miss to park on the
    eviction buffer until a cycle after that HOME_DONE (pipeline fault "S takes
    an eviction entry that waits for its write-back's completion as free").
21. Home port turns. Hold home ready low while a serialization's request is
    presented, another waits in the queue, and two entries want the port, the
    entry picked last lying between them. Once home ready rises, expect the
    entry after the one picked last to be presented next, then the waiting
    serialization's request, then the other entry (pipeline faults "entries
    first and the lowest entry first" and "the queue's turn kept after the
    queue's head goes").
