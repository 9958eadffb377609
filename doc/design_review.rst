=============
Design review
=============

The plan was reviewed before design work against the requirements alone, in
three parts: ordinary operation, limits with errors and mode changes, and the
budgets. Each finding below was shown with a failing case, and the plan was
changed before the RTL was written. The last column names the bench run
(``+test=NAME``), model or layout run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Same-set misses one cycle apart took the same way, and a holder was lost.
     - serious
     - The arbiter skips the set in stage R, and both merges read the registered W stage.
     - ``review`` (same-set pairs one to four cycles apart, miss-miss and evict-read), pipeline model
   * - O2
     - A free and a reallocation of one entry erased a waiting request's match bit.
     - serious
     - Each stage clears the bits of freeing entries, then sets the bits of matching allocations in W.
     - ``review`` (free and reallocation across two ports), pipeline model
   * - O3
     - Shared hits went to the home agent.
     - serious
     - A hit with other holders snoops them. Home reads go out only on misses and refills.
     - every run's scoreboard, ``latency`` (snoop on a shared hit)
   * - O4
     - DIRTY_EVICT left a valid way with no holder, whose eviction took an entry that nothing frees.
     - serious
     - A way with no holder left is invalidated, and a victim with no holder sends nothing.
     - ``review`` (DIRTY_EVICT then misses in that set), message model
   * - O5
     - The rate workload never evicted.
     - serious
     - A 5,120-line footprint, the eviction share printed with the rate, and a second run at 8,192 lines.
     - ``workload``, ``evict_bound``
   * - O6
     - A victim whose own fill was in flight was back-invalidated.
     - serious
     - Entries record set and way, the victim choice skips held ways, and a set with every way held blocks.
     - ``review`` (hot set, held way that NRU would choose), message model
   * - L1
     - A wake-up in the blocking cycle was lost.
     - serious
     - A parked port tests its condition as a level in every cycle.
     - ``review`` (one port blocks in the cycle its entry frees), pipeline model deadlock check
   * - L2
     - An uncorrectable way was back-invalidated at a corrupt address.
     - serious
     - The way is rewritten poisoned, never matches and is never allocated, and sets the fatal status.
     - ``ecc`` (double errors in the hit, partner and victim way)
   * - L3
     - Credits were lost or gained across a core reset alone.
     - serious
     - The counter resets to 4 and saturates there, and the ports stay closed until software opens them.
     - ``resets`` (core reset with credits outstanding, ring-stop model that fails on overflow)
   * - L4
     - Stale responses released reused entries after a core reset.
     - serious
     - Ports stay closed after a core reset, and responses to free entries are dropped and logged.
     - ``resets`` (responses outstanding past the end of ``sf_init``)
   * - L5
     - ECC events were lost at the 2:1 crossing.
     - minor
     - Logs and counters stay in the core domain and are read as levels.
     - ``ecc`` (corrected errors in consecutive cycles counted exactly)
   * - L6
     - A way-mask write of zero deadlocked, and a change between E and S allocated into a disabled way.
     - minor
     - A zero write is refused with an error bit, and S checks the victim against the current mask.
     - ``registers`` (write of zero, mask change in mid-traffic)
   * - B1
     - The north output budget is 381 ps, not 435 ps.
     - serious
     - Ungated SLVT output flip-flops and buffer, clock ports in the north gap, a short branch to them.
     - clock tree runs, insertion and ``ord_*`` slack at SS (*Clock tree* record), clock check script
   * - B2
     - Rows in the macro channels had no taps.
     - serious
     - Macros flush with the core edges, and a tap in every short row segment.
     - early sign-off on the placed DEF in CI
   * - B3
     - The macro band barely fitted the outline.
     - serious
     - 11 um channels and a gap of at least 30 um, a band of 207.8 um.
     - floorplan from the first synthesis, floorplan check in CI
   * - B4
     - Stage S's budget left out launch and derate.
     - minor
     - About 1,070 ps stated for stage S's logic.
     - placed timing of stage S at SS (*Placement* record)
   * - B5
     - IR drop depends on the bump pitch.
     - minor
     - Bumps at most 50 um apart per rail with points spread over each bump, stated in the integration notes.
     - sign-off's drop check with those sources

Second review
=============

A second review worked six cases through the plan, again from the requirements
and the plan alone, after the first pass of the layout. Every case held for the
plan as written. The first and the fourth were already closed by the
specification and the RTL, and the others changed the specification and the
RTL as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A held-way mask formed in R missed an allocation of the same set still in S, so with one way enabled a second
       miss evicted a line whose fill was in flight.
     - serious
     - Already in the specification: the held-way mask gains the allocation in W of the same set in every stage, as
       the match vector does. No change.
     - ``cases`` (one enabled way at spacings of one to three cycles, and all four ways with three held), pipeline model
   * - R2
     - A modified victim had no ordered write-back, so a later read of that line could get memory's old data, or the
       owner's DIRTY_EVICT deadlocked on the line's own eviction entry.
     - serious
     - ACK_DIRTY: the eviction entry sends the write-back and keeps the line blocked until its completion. The rate
       is recomputed with that second wait.
     - ``cases`` (victim answering ACK_DIRTY from its cache and from a waiting DIRTY_EVICT, then a read of that line), message model, data check in every run
   * - R3
     - A read that passed a waiting CLEAN_EVICT hit, snooped a cluster that had no copy left, and never got data.
     - serious
     - ACK_NO_DATA: the snoop's entry sends the home read and waits for its completion. Entries' home requests go
       ahead of queued requests of serializations.
     - ``cases`` (reads passing a waiting CLEAN_EVICT, answered ACK_NO_DATA), message model, data check in every run
   * - R4
     - A late DIRTY_EVICT removed the new owner or wrote old data over new.
     - serious
     - Already in the specification: an eviction acts only when the requester's sharer bit is set, and otherwise
       sends nothing. No change.
     - ``cases`` (late DIRTY_EVICT after a new owner, and after that owner's write-back), message model
   * - R5
     - A core reset alone emptied the directory while clusters still held lines, so two clusters came to own one
       line.
     - serious
     - The specification requires every cluster to be reset, or to drop this slice's lines, before the ports are
       enabled again, and states that unwritten modified data is lost.
     - ``cases`` (a line held across a core reset, then read by another cluster)
   * - R6
     - The port enables came out wrong when the two resets overlapped: cleared at power-on, or set again by an AXI
       reset while old responses were still due.
     - serious
     - ``CTRL`` resets to 0 under either reset, and software sets it after every reset.
     - ``resets`` (both release orders at power-on, an AXI reset during the drain after a core reset and in mid-traffic, a ``CTRL`` write during ``sf_init``)

Third review
============

The protocol change (three acknowledgement types and the entries' own home
requests) was read once more against the requirements and the specification,
with a failing case for each finding. The first and the third needed only the
documents, because the RTL already behaved as they now state. The second and
the fourth changed the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A cluster's read on one port passed its own eviction waiting on another port, and the eviction then
       cleared the cluster's new copy from the directory, so a later writer did not snoop it.
     - serious
     - Every request of one cluster enters through one port, fixed by the chip's mesh, as the interface
       specification and the integration notes require. One port's requests already serialize in order, a
       parked head included, so the RTL is unchanged. The refill rule no longer relies on an eviction queued
       behind the read.
     - ``cases`` (an eviction and a later read of one cluster through its port); the message model with two
       requests per cluster, and its ``protocol_two_ports`` run, which must fail
   * - P2
     - With ``home_ready`` one cycle in four and migratory traffic answered ACK_DIRTY, the entries kept the
       home port, so the queue was never served, and high-numbered and eviction entries waited without bound.
     - serious
     - The output register alternates between the entry register and the queue head while both wait, and
       entries are chosen round robin from the one after the last chosen. The specification bounds the wait at
       9 home-port transfers for a serialization's request and 81 for an entry's.
     - ``slow_home`` (longest wait of a miss and of each entry)
   * - P3
     - After SNP_SHARED a waiting DIRTY_EVICT still found its cluster a holder and wrote back again, while the
       interface specification said that the later eviction changed nothing.
     - serious for verification
     - The interface row is split by message type. After SNP_SHARED the eviction clears the cluster and a
       DIRTY_EVICT sends a second write-back of the same data, which the specification keeps because the
       directory holds no dirty state. The cluster keeps its write-back buffer for both. No RTL change.
     - ``cases`` (CLEAN_EVICT and DIRTY_EVICT after SNP_SHARED, DIRTY_EVICT after SNP_INV); the message model,
       which keeps the buffer for the second write-back
   * - P4
     - An AXI write to ``INJ_LO`` or an arm of ``INJ_CTRL`` whose core-side strobe fell in the core reset, the
       first cycle after it included, was answered OKAY and lost.
     - minor
     - The slave takes no AW, W or AR of a core-domain offset at the ``axi_clk`` edges from ``k + 2`` to
       ``m + 1``, and sends a core-domain write to the core only when its strobe cannot meet the reset, so a
       write taken before the reset acts after it.
     - ``resets`` (accesses during a core reset and in the first cycle after it)
   * - P5
     - The entry budget for second waits was overstated (0.675 x 48.3 = 32.6 entries), and the 8,192-line run
       had two sets of figures.
     - minor
     - Derived again: 32 entries carry 0.75 requests per cycle while at most 63% of the tracker entries wait
       twice. One set of figures for each bench run, those of the release run.
     - documents

Release 1.0 review
==================

Release 1.0 listed one hole in the function among its open points, which
release 1.1 closes as an ECO on the routed database (E1). Reading the release
as an integrator receives it found four more points, in the hand-off and the
records (R1 to R4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Two clusters answer ACK_DIRTY to one snoop. The entry names one of them in its write-back and nothing
       tells software, so a coherence fault of the clusters goes unseen.
     - serious
     - A second dirty acknowledgement is counted in ``PROTO_ERR`` and logged as kind 3 with its entry, in each
       form the interface specification lists. The entry acts as with one ACK_DIRTY. RTL change as a patch in
       ``eco/``, made on the 1.0 database in release 1.1 and folded into ``rtl/`` after it.
     - ``cases`` (each form, tracker and eviction entries), ``make eco-mutants`` in release 1.1 and
       ``make hand-mutants`` after it, release_eco_1
   * - R1
     - A fresh clone of the landed repository lists no ``v1.0`` tag, though the README named it.
     - minor
     - Releases are named by commit in the README and the release record.
     - a fresh clone lists no tag, and the documents name none
   * - R2
     - The hand-off record quoted the equivalence tool's own message.
     - minor
     - The equivalence step prints the project's own verdict line, which the record quotes.
     - ``make equivalence-final``, and ``make eco-equivalence`` in release 1.1
   * - R3
     - The Liberty views asked 9 to 33 ps more input setup and hold than the routed block needed, with no traced
       cause: 2.6% of the period at ``ord_credit`` and ``home_ready``.
     - serious for integration
     - Traced to the block's own 5% derate, which the views keep in their checks. The views are right; the
       comparison now reads the derates as the chip does and fails beyond 2 ps. The integration notes say that
       the chip must not derate the views' checks again.
     - ``make handoff-check``, ``make handoff-check-faults``
   * - R4
     - The pipeline Murphi model gave the home port to entries first, lowest first, as before the third review.
     - minor
     - The model follows the RTL's alternation and round robin, with covers and an invariant for both.
     - ``make -C model pipeline``

Release 1.2 review
==================

Release 1.2 gates each macro's clock to its accesses, which changes the clock
architecture, so its plan had one independent review by reading, from the
requirements, the plan and release 1.1's specification, RTL and clock scripts,
before any RTL (G1 to G5). It also checked and found sound the enable's setup
at SS and hold at FF, a read and then a write of one bank in successive
cycles, the corrected-error write-back, initialization, each reset alone, and
shift mode with the first functional cycle after it. Reading release 1.1 as an
integrator found one more point (R5), and sign-off's mutant draw at the release
left a survivor that the testbench should have caught (R6).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The wrapper's ICGx1 driving a macro's clock pin gives about 150 ps and a 310 ps slew at SS, over the
       macro's 227 ps limit, and puts the macros about 30 ps after the registers' mean instead of 80 ps before.
       ICG cells are barred from resizing.
     - serious
     - A clock buffer follows each gate at the top of the channel, and the gate's clock comes from a node near
       the root, with the gate and buffer in the branch's delay.
     - sign-off ``electrical`` and ``clocks`` at SS, ``make clock-check`` (macros against the mean)
   * - G2
     - A shift stage whose flip-flops share a leaf has 12 to 15 ps of hold at FF before any buffer, but chains
       stitched by placement stripe cross leaves up to 50 ps apart, and the 12 ps margin pads every stage. The
       target of 800 shift-path cells can't be met with either.
     - serious
     - Chains stitched again after the tree, leaf by leaf from the latest clock to the earliest; the routed
       repair's margin derived from measurements (*Snoop-filter slice: specification*, hold margins).
     - ``make hold-cells`` (cells by class against the targets), sign-off ``slack`` at FF, ``make scan-check``
   * - G3
     - With single-macro writes, a CLEAN_EVICT that changes way 0 while ``INJ_CTRL`` is armed for way 2 uses up
       the injection without storing it. A later read of the set finds no error, while a request right behind
       it takes the flipped code through the merge path and logs one.
     - serious
     - An armed injection also writes the macro of its way, and is used up only by that write.
     - hand mutants ``injection_not_written`` and ``injection_other_macro``, caught by the testbench's ``cases``
       run since R6 (``make hand-mutants``)
   * - G4
     - The plan counted a saving from writing only changed ways that stage W already makes: it writes only
       when a way changes or was corrected or poisoned.
     - minor
     - The plan and the specification name it as release 1.1's; the new saving is the macro of unchanged ways.
     - the power table by group
   * - G5
     - The plan's access duty left out that a read in R is made for every request that reaches it, one killed
       in W included, and that the 256 initialization cycles clock every macro within the workload.
     - minor
     - The specification states the duty with both, and the power target is derived from it.
     - sign-off ``power`` on the workload
   * - R5
     - The integration notes said that flat timing in the chip reads hold inside a block 4 to 6 ps worse, and
       the 12 ps hold margin rested on it; no run of the project measured it.
     - serious for integration
     - Measured: with CPPR the chip's clock moves no internal end by more than 0.6 ps, and sign-off's
       extraction reads up to 2.6 ps worse than the router's. The routed margin is 4 ps, and the integration
       notes say what the chip must check.
     - ``flow/scripts/hold_margins`` on release 1.0 rebuilt, sign-off ``slack`` at FF
   * - R6
     - Survivor 27 of sign-off's mutant draw at the release inverts the high macro's corrected-way term in stage
       W. A way corrected in the high macro while only the low macro changes is then not written back, so the
       next read of the set corrects and counts it again, and a second error in that word would make it
       uncorrectable. Only the macro bench caught it, and that extra bench does not count at a release.
     - serious
     - The macro bench's directed cases at the ports moved into the testbench's ``cases`` run
       (``macro_write_case``). In each macro an injection is stored while only the other macro changes, a read
       that also changes only the other macro corrects or poisons the way, and a third read must find no error.
       The ports can't place a second error beside one left in a word, because an injection is stored on the
       correct codeword, so the case sees the error counted again in ``ECC_CORR``. The pin monitor stays for
       mutants that change only the macros' clocks and writes.
     - ``cases`` (set 0x385 fails at the third read, ``ECC_CORR`` 2 for 1), ``make hand-mutants``

Release 1.3 review
==================

Release 1.3 puts spare cells into the base layers. Its plan had one
independent review by reading, from the requirements, the plan and release
1.2's specification, floorplan, flow scripts and own checks (S1 to S4 and two
minor points). It also found sound the spares' power (about 0.1 mW against
0.36 mW of headroom), the cell area and utilization, ``dont_touch`` spares
through the resizer, buffer removal and the missed-only hold repair, free
flip-flops through the tree builder, the scan reorder over every scan
flip-flop on either clock, sign-off's structure and equivalence checks with
tied or open spares, the abstract, the macros' early clock and the north
branches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The hold-cell count fails every buffer or delay cell of no known origin, so the spare buffers and delay
       cells would fail the release's own checks, and a spare put to use later would be counted in no class.
     - serious
     - The count reports the spares by kind as a class of their own, counts a spare buffer or delay cell whose
       output is in use by the class of its path, and still fails a buffer of no known origin.
     - ``make hold-cells`` on route_8 (432 cells, 654 spares apart); ``make hold-cells-faults`` with a spare
       renamed out of the prefix (fails) and a spare buffer put in use (counted as a register cell)
   * - S2
     - Reach over every placed cell would put clusters in the channels between the macros of a pair, whose
       mouths are the block's tightest routing (104 to 105% in two global routes), for the macro gates at the
       channel tops, which no fix changes.
     - serious
     - The lattice covers the logic band and the central gap, and the channels and the strips under the band
       are left free. The reach check counts logic cells only, and reports the channels' and strips' cells as
       out of scope.
     - route_8's global route without overflow; ``make spare-check`` (221 cells in the channels and 22 in the
       strips reported, not judged)
   * - S3
     - On a square grid of 21 um pitch each interior cluster is 21 um from four neighbours, so taking one out
       leaves the worst reach at 21 um and the check's bad input passes.
     - serious
     - A diamond lattice, 40 um along a row with rows about 21 um apart and offset by 20 um, 20 clusters in
       the band instead of 33, and a lattice of its own in the narrow gap.
     - ``make spare-check-faults``: one interior cluster removed gives 39.5 um and fails
   * - S4
     - Spare flip-flops on ``clk`` alone pass the reach target, but the ``axi_clk`` flip-flops of the AXI
       slave and the control registers would have no spare, and a ``clk`` spare fails equivalence's clock
       comparison or lands in the wrong chain.
     - serious
     - The clusters nearest the ``axi_clk`` flip-flops also take ``axi_clk`` spare flip-flops, on that
       clock's own chain, and the reach is judged by clock.
     - ``make spare-check`` (``axidff`` reach 20.0 um over 112 flip-flops); ``make scan-check`` (the
       ``axi_clk`` chain of 121 flip-flops, 10 of them spares)
   * - S5
     - The scan flip-flop and the delay cell are on the platform's stock dont-use list, and the four-state
       reset check runs on the RTL and does not see the spares.
     - minor
     - The specification names both cells as exceptions placed by the spare script, and the check's record
       says that it does not see the spares.
     - *Snoop-filter slice: specification*, spare cells; the record of the own checks
   * - S6
     - A spare flip-flop that ends a chain drives the scan output's buffer, and the first sketched fix needs
       two flip-flops within reach, as release 1.1's fix of the same kind did.
     - minor
     - The chain check accepts the scan output's buffer as a next stage, and each cluster holds two
       ``clk`` flip-flops.
     - ``make spare-check`` (inputs and outputs, 0 faults); ``make fpcheck`` (kinds and counts)

Release 1.4 review
==================

Release 1.4 is a metal-only fix on release 1.3's routed database: an
ACK_DIRTY whose cluster mask is empty becomes a logged protocol error, from
spare cells alone. Its plan had one independent review by reading, against
the requirements, the plan, release 1.3's specification, response-input RTL,
spare script and checks, with release 1.1's ECO as the precedent. Its
findings are numbered E1 to E6 in this section; they are not the release 1.0
review's. It also found sound the spares within reach by kind, setup of the
pin side at SS, hold at FF on the new input paths, a spare flip-flop without
reset, the scan check's trace through a used QN, the finishing steps, the
bound on rerouted nets, the abstract and pin loads, the power and area goals
and the CI time. R7 comes from the review of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The spare script marks each cluster's tie-low net ``dont_touch``, and every spare input and spare D is
       on it, so the first pin moved off ``spare_r1c11_lo`` is a disconnect from a ``dont_touch`` net, which
       was refused in release 1.1's ECO.
     - serious
     - The mapping lifts ``dont_touch`` from each used spare and, while the pins move, from each used
       cluster's tie-low net, then sets it on the net again.
     - the mapping log (``ECO DONT_TOUCH`` and ``ECO TIE`` lines, 5 tie nets); ``make spare-check`` with the
       mapping table (39 used spares wired as listed, 615 free and tied)
   * - E2
     - Both logic choices feed only the error term, and the channel's dirty term still reaches every entry
       with the lowest bit of an empty mask, cluster 0. Cluster 5's clean victim, back-invalidated, gets
       ACK_DIRTY with mask 0 on channel 0 and then ACK {5}: the eviction entry sends a WRITE_BACK naming
       cluster 0, no HOME_DONE comes and the line stays blocked. A tracker entry loses its requester the
       same way.
     - serious
     - The outcome was chosen first: the response reaches its entry as an ACK with an empty mask, so it is
       not a dirty acknowledgement for any rule and no entry waits on the error. An OA22 per channel gates
       the dirty term to the entries with the registered empty flag, mapped and timed with the rest.
     - the testbench's ``cases`` run, forms 11 to 27 on tracker and eviction entries (fails on release
       1.3's RTL, passes on the patched RTL); ``make eco-mutants`` (``dirty_ungated``,
       ``channel_1_dirty_ungated`` and ``same_cycle_ungated`` caught)
   * - E3
     - About 74 new or rerouted nets of 20 to 45 um take free tracks beside held wires. With a quarter of
       0.173 fF/um coupled, 5 um of shared track adds 0.2 fF, about 1 ps on a NOR2x1 at SS, so a bound of
       1 ps on untouched ends breaks.
     - serious
     - Every end keeps the limits and the routed margins, and the record lists each untouched end that lost
       more than 1 ps, with the changed nets that couple to its last stages or its clock.
     - ``make eco-timing`` (every end at SS, TT and FF against release 1.3, port budgets held to release
       1.3's reference registers); sign-off's slack at all corners
   * - E4
     - Mapped nearest first from the pins, the fix takes 22 of the 24 NOR2 gates of the clusters in reach,
       and the last one, channel 1's OR into the logging term, lands in the farthest cluster; its second
       cycle path then crosses about 40 um twice, about 70 ps at SS without resizing, against +71.7 ps.
     - serious
     - The second cycle's gates are mapped first, each to the free spare nearest the net that it cuts, then
       the flip-flops nearest their pin registers, then the zero detect level by level towards them.
     - the mapping table; setup at SS through the new nets, estimated before routing and measured after
       (``make eco-estimate``, ``make eco-timing``)
   * - E5
     - ``nets_rerouted`` was bounded before the remedy that adds nets: a spare delay cell or buffer taken
       after a measured miss adds its output net, and a tie net if it comes from a fresh cluster.
     - minor
     - The bound is the mapping table's 82 nets plus two for each of up to four delay cells or buffers,
       90, under 120.
     - sign-off's frozen check (``nets_rerouted`` against the goal in ``signoff/sf_slice_eco.toml``)
   * - E6
     - With most NOR2 gates of the clusters at the response pins used, the nearest free NOR2 lies 26.5 to
       40 um from their sites, over the 25 um reach.
     - minor
     - The reach is judged on release 1.3's database and reported for the free spares on release 1.4's, and
       the specification says so.
     - ``make spare-check`` on release 1.3 (judged, 25 um) and on release 1.4 with the mapping table
       (reported by kind)
   * - R7
     - Sign-off's ``control`` draw kept survivor 104 (``legal`` held at 1 in ``is_evict``), which the README
       called equivalent by reading with no proof. A later release run of the same commit set the mutant
       aside by rule and drew 20 of 20, and rested 253 rtl compare points on random cycles where the README
       said 272.
     - minor
     - The mutant is proved equal to the RTL at every output from reset, or the input that tells them apart
       becomes a test. A proof that can't finish is listed, not counted.
     - ``make mutant-proof``: equal at every output and macro pin, cycle by cycle, from any state the two
       copies share, so from every reset, by a first-cycles check and an induction over 12,477 matched
       points. The model holds ``scan_en`` at 0, lets the macros take write data only in write cycles and
       lets ``axi_clk`` rise at any ``clk`` edge. The mutant differs only in ``w_codes_q`` and ``w_holds_q``,
       which stage W reads for a legal opcode alone. The equivalence checker pairs registers and ended
       without an answer in four set-ups of 12 to 23 minutes, so Yosys stands in for this step.
       ``make mutant-proof-faults`` finds a counterexample for ``opcode[1]`` inverted. release_6's draw kept
       104 as a survivor on release 1.3's RTL and set it aside by rule on the patched RTL; its rtl checks
       rested 272 of 25,050 (release 1.3) and 272 of 25,054 (the fix) compare points on random cycles.
       The 253 of 25,015 is release_4's (release 1.2).

Release 2.0 review
==================

Release 2.0 is the block's 1 GHz grade on one routed database with the
800 MHz grade. Its plan had one review by reading, which found one serious
fault and four minor ones (G1 to G5); R8 and R9 come from reading release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - With a class left at 1 GHz, a release command with ``--release`` on both configurations fails on
       the listed item, so no step could sign off the 800 MHz grade alone.
     - serious
     - ``make signoff`` takes ``SIGNOFF_800MHZ_ARGS`` and ``SIGNOFF_1GHZ_ARGS`` apart, so the fallback
       runs ``--release`` on the 800 MHz configuration alone and the 1 GHz one without it.
     - release_7: both grades closed, so both ran with ``--release`` and passed
   * - G2
     - The locked pending row ``*`` admits ``sf_slice:bench:...`` too, so a change that moved a wake cycle
       could be listed under the 800 MHz grade and land with CI green.
     - minor
     - The row stays, because the own checks' keys have no colon, and no ``sf_slice`` row stands at any
       landing.
     - ``signoff lock`` and ``tb/pending`` at each landing (no row)
   * - G3
     - The plan's first table left out stage S's use of W's just-taken entries and miscounted the port
       class.
     - minor
     - The table was corrected before the first run.
     - speed_1's classes (``runs/speed_grade.rst``): only the north outputs failed at the global route
   * - G4
     - The floorplan stops at 55% synthesized utilization, so a 1 GHz synthesis that grows 6% stops before
       speed_1 records anything.
     - minor
     - The stop is derived for the grade before the first run: 59.8% routed (release 1.0) less release
       1.3's 4.2 points of growth, 55.6%.
     - speed_1: 54.4% synthesized, 58.9% after the global route's repair
   * - G5
     - A shorter ``clk`` tree alone costs the AXI-to-core counter paths what it gives the north outputs.
     - minor
     - The tree stays; the output registers alone take branches near the root, 90 ps before the mean,
       listed under ``[[timing.offset]]``, and the paths into them pay for it.
     - speed_1 (+136.0 ps into ``ord_data_q`` before) and speed_2 (outputs met, sign-off's slack at 1 GHz)
   * - R8
     - The clock check printed the macros' offsets and passed with their spread at 27 ps, over the
       specification's 20 ps, and the miss stood only in the README.
     - minor
     - The clock check fails outside the window at SS, and the routed ECO trims the early macros'
       branches by flavor.
     - ``make clock-check`` on release 1.3's database (FAIL, 27.1 ps) and on speed_2 (6.7 ps);
       ``make clock-check-faults`` (one macro behind four more buffers)
   * - R9
     - ``make eco-equivalence-faults`` of release 1.4 ended INCONCLUSIVE (exit 2) with the registers'
       names swapped, not with a counterexample, while the ECO record said that the check fails.
     - minor
     - The record says what the equivalence checker returned.
     - the ECO record, section on proving the mapping

Release 3.0 review
==================

Release 3.0 adds the compact tile, release 2.0's netlist in a 1.6:1 outline at
62% starting utilization, beside release 2.0's tile. Its plan had one review by
reading, which found four serious faults and seven minor ones (C1 to C11);
R10 comes from reading release 2.0. Reading release 3.0 found one more minor
fault (R11). Release 3.1 closes C11 and R11 without changing either layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - Release 2.0's mesh (M9 pairs 21.6 um apart from 9.273 um) over a 202.8 um core gives nine pairs,
       leaves bank 2's and bank 3's high macros without a VSS strap over them and bank 3's high macro
       35.7 um from a VSS bump (bound 30.5 um), with 12 VSS bumps for 15 and 13% more power per area.
     - serious
     - The mesh's pitch and offsets are tile settings derived from the band (M9 pairs 22.22 um apart,
       half a macro pair, from 11.032 um), and the bump script fails on a macro without a strap of each
       rail over it or farther than 30.5 um from a bump of either rail. The compact tile keeps 15 VDD and
       12 VSS bumps, its farthest macro 29.9 um from a VSS bump.
     - ``make bump-sources`` on both tiles (tables equal to the configurations') and
       ``make bump-sources-faults`` (a VSS strap taken away, a bound of 20 um); sign-off's drop on the
       compact tile
   * - C2
     - At about 66% of the core at routing, above any layout that has routed, three attempts can all
       leave overflow; with detailed routing forbidden there is no GDS or LEF, and a ``make signoff``
       that needs both databases stops before release 2.0's sign-off.
     - serious
     - Each tile's make targets stand alone: ``make signoff`` lays out both side by side and signs off
       each whose layout reached GDS. The best attempt would be routed with its violations listed.
     - compact_4 routed without overflow, so the fallback was not needed; the release run
   * - C3
     - Both tiles share one netlist, so an RTL change made for the compact tile moves release 2.0's
       layout.
     - serious
     - The RTL and the netlist stay release 2.0's. No class needed an RTL change.
     - the hash comparison in ``make signoff``
   * - C4
     - release_7 ran at eight threads, the Makefile's default was six and the layout depends on the
       count, so ``make signoff`` as the README stated it gave another layout, and nothing compared
       release 2.0's layout when work landed.
     - serious
     - Each tile's thread count is a setting (eight and seven), and the stages' stamps hash it. Release
       2.0's placement, final DEF and netlist are hashed (``tests/cases/layout_hashes``).
     - ``make release-placement-hash`` in CI, ``make release-hashes`` in ``make signoff``,
       ``make release-hashes-faults`` (each file changed by one byte fails)
   * - C5
     - The shared sign-off file holds bump sites above the compact die's top edge and a VSS column
       where the compact tile has no strap, and an included file can't be overridden.
     - minor
     - The shared file holds modes, macros, allowed inputs, scan and the shared goals; the bump table,
       the layout files and the offset registers stand in a file for each tile.
     - ``signoff validate`` on the four configurations and the compact sign-offs
   * - C6
     - A 129.46 um die is 463.5 rows of core: 464 rows give 61.93%, under 62%, and 3,757 sites give
       26,832 um2, over the locked 26,830.
     - minor
     - 3,756 sites by 463 rows: core 202.824 by 125.010 um (62.07%), die 207.144 by 129.465 um.
     - the floorplan's record (62.07%) and ``make fpcheck``, which fails under the tile's 62%
   * - C7
     - Channels narrowed to restore a 30 um gap leave about 500 tracks for about 530 nets a pair.
     - minor
     - The channels stay 11 um, and the gap's least width comes from what it holds (22.6 um, the north
       pins). The gap's use was judged at the global route.
     - compact_1 to compact_5 (``runs/compact.rst``)
   * - C8
     - The abstract check compares with release 1.1's abstract and reads the frozen die from the flow's
       settings, so it fails on the compact tile.
     - minor
     - Each own check takes the tile's references from its settings; the compact tile's abstract is
       compared with its own first.
     - ``make abstract-check`` on both tiles
   * - C9
     - Starting utilization, SLVT share, hold cells and spares are not figures that the sign-off command
       reports, so they can't be goals.
     - minor
     - They stay in the own checks.
     - the own checks on the compact tile
   * - C10
     - CI would not prove the compact tile's placed netlist equal to the RTL, and its added time was not
       estimated.
     - minor
     - CI lays out both tiles to placement side by side, and proves the compact placed netlist.
     - CI, its time in the README
   * - C11
     - The lock bounds the compact outline by a maximum area and an aspect window, not exactly, so a
       smaller or reshaped tile would still pass.
     - minor
     - The specification's compact limits fix the die at 26,817 to 26,819 um2 and 207.14 to 207.15 um
       wide, beside the aspect window of 1.595 to 1.605 (release 3.1).
     - the four sign-offs of release_10 (*Releases*, section "Release 3.1")
   * - R10
     - Release 2.0 meets the macros' 20 ps window by a trim of the routed branch cells, while the cause
       (branches tuned on placement estimates, 18.8 ps before the trim) stays in the tree script.
     - minor
     - The compact tile tunes its branches on the extraction rules' estimates and evens the macros at
       the tree. Release 2.0's tile keeps its tuning and the trim (22.1 ps before it, 16.1 ps after, in
       release 3.2's ports_11): tuned on the extraction estimates (ports_2) it reached 20.1 ps on the
       routed wires, which the trim could not narrow.
     - ``make clock-check`` on both tiles, with each tile's spread before and after the routed trim in
       ``runs/compact.rst``
   * - R11
     - The compact tile's sign-off settings said that its north output registers are clocked 90 ps
       before the mean, as in release 2.0's tile, while the tile aims them at 55 ps.
     - minor
     - The comment states the compact tile's aim and why 90 ps failed there (the shift mode's output
       hold, compact_6 to compact_8).
     - reading
