# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout of release 1.4, with the 28 spare clusters outlined in white and the 39 spares that the fix uses in yellow](runs/sf_slice_route_1_4.png)

## Targets and results

**Release 1.4** is a metal-only fix on release 1.3's routed database. An
ACK_DIRTY whose cluster mask is empty, undefined until now, is counted and
logged as a second dirty acknowledgement of its channel, and reaches its
entry as an ACK with an empty mask, so no entry waits on it (*Snoop-filter
slice: interface specification*, section "ACK_DIRTY without a cluster"). The
fix is 39 spare cells of release 1.3's base layers, rewired in metal: a
registered zero detect of each channel's mask at the pins, an OR into each
channel's logging term, and a gate on the dirty term to the entries
(*Snoop-filter slice: specification*, spare cells, likely fix 1). Every cell,
its place and master, fill included, is release 1.3's, and only the 82 nets
whose pins changed were routed again, around every other wire held as it
was ([runs/metal_eco.rst](runs/metal_eco.rst)).

Releases are named by commit, since tags do not reach the landed repository.
Release 1.4 is commit `6864418`, release 1.3 is `5037845`, release 1.2 is
`16ba25f`, release 1.1 is `c90e74d` and release 1.0 is `6fe49b8`. The
database handed off is release 1.4's: `make handoff` writes its views to
`build/handoff/`. `rtl/`, `tb/`, the constraints and the flow are release
1.3's, and the fix's RTL and bench changes are `eco/rtl.patch` and
`eco/bench.patch`, so `make signoff` in a clean clone rebuilds release 1.3
from its RTL, applies the fix to its routed database and signs off both.
Releases 1.2 and 1.0 are rebuilt from their commits the same way, and release
1.1 is rebuilt and its ECO applied in a clean clone of `c90e74d`
([runs/release.rst](runs/release.rst)). The figures below are from 1.4's
release run, release_6: `make signoff SIGNOFF_ARGS=--release` in a clean clone of
`6864418`, after the `--record` runs route_8 and metal_2
([runs/release.rst](runs/release.rst)). Later commits change only documents,
records and tests.

| release 1.4 target (set before the first route) | target | 1.4 |
|---|---|---|
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 |
| nets routed again | at most 90 (the mapping's 82, plus 2 for each of up to 4 timing cells) | 82 |
| masks changed (the layers whose shapes differ from 1.3's GDS) | reported | 12: M2 to M7 and V1 to V6; M1, V0, V7, M8, V8, M9 and the base layers unchanged |
| spares used | from 1.3's spares alone | 39 in 5 clusters: 22 NOR2, 10 NAND2, 3 inverters, 2 OA22, 2 flip-flops |
| equivalence before routing | the mapped netlist equals the patched RTL | proved, and sign-off's equivalence and RTL checks pass on it |
| power on the workload at TT | at most 46.0 mW | 45.76 → 45.78 mW |
| cell area | at most 5,650 um2 | 5,511.5 um2, unchanged |
| bench figures | exactly 1.3's | 913 and 533 per 1,000 cycles, 7 cycles, waits 32, 271, 266, 451 |
| setup at SS, TT and FF | at least 0 | +71.7, +140.0, +175.7 ps, unchanged |
| hold at SS, TT and FF | at least 0 | +14.2 → +13.8, +9.2 → +8.7, +1.6 → +2.1 ps |
| every end against 1.3 (setup, hold above the lower of its 1.3 slack and 1.4 ps) | kept | kept at every corner; untouched ends that lost over 1 ps are listed with the new nets beside them |
| free spares' reach (judged on 1.3, reported on 1.4) | reported | NOR2 47.2 um, OA22 37.3 um, other kinds 22.2 um or less |
| abstract | byte for byte 1.3's | equal |

The block's targets. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate, and so are power and drop.

| target (the specification's) | limit | 1.3 | 1.4 |
|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs; 20 further seeds on the routed netlist | pass, 16 runs with the new cases; 20 further seeds on the routed netlist |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 (17% of requests evict) | 913 |
| rate at 8,192 lines (eviction-bound, reported) | none | 533 (40% evict) | 533 |
| home port under a slow home agent (one transfer in four cycles) | 9 transfers for a queued request, 81 for an entry | longest waits 32 cycles (queued), 271 (tracker entry), 266 (eviction entry) | the same |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +71.7 ps | +71.7 ps |
| shift mode, 100 MHz | setup and hold at least 0 | +4,401 ps setup | +4,401 ps setup, hold as above |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +1.6 ps (FF, at an input), +9.2 (TT), +14.2 (SS) | +2.1 ps (FF), +8.7 (TT), +13.8 (SS) |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner | met in every mode and corner |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | unchanged | unchanged |
| layers | M1 to M7 signals, M8 and M9 power only | met | met |
| SLVT share | at most 25% of cells | 4.1% placed, 3.3% routed | 3.3% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 1.60% worst rail | 1.60% worst rail |
| 256x256 macro | none in netlist or DEF | none | none |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 27,011 synthesized; 31,250 placed | 27,144 synthesized from the patched RTL; 31,250 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 1.4, signed off.** `make signoff SIGNOFF_ARGS=--release` in a
  clean clone of `6864418` rebuilt release 1.3 and gave `SIGNOFF PASS
  sf_slice: 29 passed`, then applied the fix and gave `SIGNOFF PASS
  sf_slice_eco: 30 passed`, with nothing open, every locked limit and goal
  met, the own checks passing on both databases and every figure equal to
  the record, in 64 minutes. Release 1.3's DEF and routed netlist are byte
  for byte release_5's, and the fix's DEF is metal_2's.
- **The fix.** `make signoff` maps the fix onto the spares
  (`eco/map_spares.tcl`, the second cycle's gates first, then the zero detect
  towards its flip-flop), proves the mapped netlist equal to the patched RTL
  before any routing, routes the 82 changed nets in a session where every
  other net is held as special wiring, splices them into the DEF and
  finishes it with the flow's own last steps. Sign-off's frozen check reads
  no cell added, removed, resized or moved, and the base layers, clock tree,
  ports, pins, pin order, outline and the V7 to M9 layers as release 1.3's.
- **Own checks on the fix's database.** Scan shift through all 16 chains with
  the two used spare flip-flops in theirs, the four-state reset check on the
  patched RTL, the SLVT share, the clock check, the hold cells by class, the
  power by group, the spare inventory against the mapping table, the masks
  against release 1.3's GDS and every timing end against release 1.3 at
  each corner (`make eco-timing`).
- **Testbench.** The `cases` run of the patched bench checks every form of
  the empty ACK_DIRTY on tracker and eviction entries, with the count, the
  logged kind and entry, the write-back's cluster, the free cycle and the
  traffic after it. It fails on release 1.3's RTL and passes on the patched
  RTL, and catches all 13 hand mutants of the new logic (`make eco-mutants`,
  in CI).
- **Releases 1.3, 1.2, 1.1 and 1.0** stay signed off at their commits
  ([runs/release.rst](runs/release.rst)); release 1.3 is also rebuilt by
  every `make signoff` of release 1.4.

Open and weak points:

- The macros are clocked 69 to 96 ps before the registers' mean at SS, a
  spread of 27 ps against the specification's 20 ps. Bank 3's branch took no
  buffer at the tree, and its routed clock arrives 24 to 28 ps earlier than
  the tree's estimate, against 12 to 14 ps elsewhere, as in release 1.2.
- Hold at FF is +2.1 ps in release 1.4 and was +1.6 ps in 1.3, at a request
  data input, on a margin that rests on measurements of release 1.0's layout
  and a modelled chip clock. The 0.5 ps are the port budgets' reference
  register (below), not the fix: held to 1.3's reference, the worst hold at FF
  is the same in both. Internal ends keep 4.3 ps (scan shift) and more. The
  inputs keep 1.9 ps (`req*_data`) to 38 ps, and lose 10% of the chip's
  unshared insertion in flat timing, which the neighbours must cover.
- 221 logic cells in the macros' channels and 22 in the strips under the
  band, the macros' pin drivers and read data, lie outside the spares' reach
  by design, up to 84 um from a spare.
- Later legalization moved the spare flip-flops of three clusters up to
  13 um from their gates.
- After the fix the free spares are farther from the response pins: a logic
  cell lies up to 47.2 um from a free NOR2 and 37.3 um from a free OA22, over
  the 25 um that release 1.3 was placed for. The reach is judged on release
  1.3's database and only reported on 1.4's.
- The checker pairs registers by name, and the fix's registers keep their
  spares' names in the layout. The netlist for the project's equivalence step
  names the two flip-flops after the RTL's registers, from the mapping; with
  the names swapped the check fails, and without them it gave no answer.
- An empty ACK_DIRTY whose data were in fact dirty leaves no write-back, since
  it names no cluster; the log is how software learns of it.
- 95 ends at SS, 75 at TT and 32 at FF that the fix does not touch lost more
  than 1 ps against release 1.3, at most 4.3 ps and all on ends with over
  250 ps of setup; the record lists each with the new nets that couple to it.
- The port budgets count from the register whose clock arrives nearest the
  mean, and a change of 0.01 ps in the mean can pick another register and
  move every port's hold by up to 7 ps at one corner. The fix's comparison
  holds release 1.3's reference registers; sign-off's own run picks its own.
- The sketched saturating `PROTO_ERR` fix holds the count only once it
  reaches all ones; a count that passes all ones in one cycle would still
  wrap.
- The three hand mutants that change only the macros' clocks are caught only
  by the pin monitor, which sign-off does not run. The ports can't place a
  second error beside one left in a word, so the testbench sees an unwritten
  corrected way as the error counted again.
- Sign-off's `control` draw keeps survivor 104, which holds `legal` at 1 in
  stage S's eviction decode: in release_6 it survived on release 1.3's RTL
  and was set aside by rule on the patched RTL. `make mutant-proof` proves it
  equal to the RTL at every output from any shared state, under a model that
  holds `scan_en` at 0 and lets the macros take write data only in write
  cycles; the equivalence checker gave no answer on it, so Yosys does this
  step. The proof takes about 8 minutes and runs outside CI.
- Sign-off's rtl check in release_6 rested 272 of 25,050 compare points
  (release 1.3) and 272 of 25,054 (the fix), the stage S corrected-way
  registers, on random simulation; the project's own equivalence step proves
  both routed netlists.
- Most of 1.2's power saving is the macro view's charge for a clock edge with
  `ce_in` low; a macro whose deselected clock costs less would gain less.
- Capture and stuck-at coverage are not checked; the scan check only shifts.
- `PROTO_ERR`'s saturation is not exercised by the bench.
- The static drop was analysed only at the signed-off bump grid.
- The bench infers the serialization order from the outputs. Further seeds
  narrow but do not rule out a false failure on others.
- No model checks the bound on the home-port waits; the bench's `slow_home`
  run measures them. The pipeline model's full three-line size with both
  opcodes and the second wait runs past five minutes, so it is split in two
  runs that leave out DIRTY_EVICT together with the second wait.
- The SRAM macro has only a typical timing view, so every path into or out of
  it is an estimate, derated by 10%.
- The model check runs at two or three clusters and three or four lines (see
  [doc/model_check.rst](doc/model_check.rst)).
- The kit's DRC deck ran on a sample of the die's windows, as the sign-off does
  at this size, and ASAP7 has no antenna rules and no device-level LVS.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
same command's lock, design and bench checks on release 1.4's patched RTL and
bench, the 13 hand mutants of the fix, the pin monitor under every testbench
run, the hand mutants of release 1.2, the flow through global placement with
its checks, the equivalence of the placed netlist with the RTL, the early sign-off
of the placed layout and the floorplan and scan check, and ends with a line
counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds release 1.3 from synthesis to GDS and applies release 1.4's fix to it; for each, writes the hand-off views, runs the project's own checks and the whole sign-off, and compares the figures with the record |
| `make eco-src`, `eco-map`, `eco-route`, `eco-finish` | release 1.4's patched sources, the spares mapped, the changed nets routed and spliced, and the final database and GDS, in `build/eco/` |
| `make eco-equivalence-mapped`, `eco-equivalence` | the mapped and the routed netlist of the fix against the patched RTL (`eco-equivalence-faults` must fail with the registers' names swapped) |
| `make eco-checks`, `eco-masks`, `eco-estimate`, `eco-timing` | the own checks on the fix's database, the masks changed against 1.3's GDS, the new paths' timing before routing, and every end against 1.3 after sign-off |
| `make eco-mutants` | the 13 hand mutants of the fix, each of which the patched testbench's `cases` run must catch |
| `make mutant-proof` | the proof that sign-off's mutant 104 changes no output (with `mutant-proof-faults`, and `mutant-proof-checker` for the equivalence checker's attempt, which ends without an answer) |
| `make eco-picture` | the fix's routed layout with the spare clusters and the used spares marked |
| `make macro-bench` | the pin monitor at every macro's pins under every testbench run |
| `make hand-mutants` | the 20 hand mutants, each of which the testbench alone or, for the macros' clocks, the pin monitor must catch |
| `make spare-check` | the spare cells' reach, share and ties on the final DEF, or with `SPARE_USED` an ECO's used spares against its mapping table (with `-faults` and `-used-faults` targets) |
| `make hold-cells`, `power-groups`, `abstract-check` | hold cells by class, power by group from the sign-off's output, and the abstract against release 1.1's (each with a `-faults` target) |
| `make route-picture` | the routed layout's picture |
| `make handoff` | release 1.4's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode in `build/handoff/` (`handoff-base`: release 1.3's, in `build/flow/handoff/`) |
| `make handoff-check` | reads release 1.4's views against its routed block (abstract, port timing by corner with the block's derates, SDC on its own), and compares the abstract with release 1.3's and 1.1's |
| `make equivalence-final` | the equivalence step on the routed netlist against the RTL |
| `make handoff-check-faults` | writes an SS view without derates and must see the port comparison fail |
| `make -j4 seeds seeds-netlist` | the random runs on further seeds, on the RTL and on the routed netlist (outside CI) |
| `make bump-sources` | the bump table of the sign-off's configuration, from the floorplan |
| `make bench` | every bench run in the simulator, four-state |
| `make model` | the two Murphi models (needs the Debian package rumur: `make -C model deps`) |
| `make scan-check xcheck vt-check` | the scan shift simulation, the four-state reset check and the SLVT share |

`build/` holds every result and is never committed. A stage reruns when the
hash of its inputs changes.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation
and equivalence run on the team's tools, named with their versions and steps in
[tools/README.rst](tools/README.rst), which also holds every script and make
include that names them. The flow is OpenROAD-flow-scripts from `$FLOW_HOME`
with the ASAP7 platform, copied at run time to `build/platform/` without the
withdrawn 256x256 macro. Verilator runs the bench as the sign-off does, and
rumur runs the model check.

## Documents

- [Specification and floorplan](doc/spec.rst)
- [Interface specification](doc/interface.rst)
- [Rebanking note](doc/rebanking.rst)
- [Design review](doc/design_review.rst)
- [Model check](doc/model_check.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst), with a record of each run that decided something
- [Own checks](checks/README.rst)
