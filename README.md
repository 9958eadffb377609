# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 with eight 256x128 SRAM macros, two per directory bank. One netlist is
laid out in two tiles, release 2.0's tile for the current chip and the compact
tile for the next, and each tile is one layout for two speed grades: closed at
1 GHz at SS and signed off at 1 GHz and at 800 MHz.

| release 2.0's tile, 220.266 x 137.666 um | compact tile, 207.144 x 129.465 um |
|---|---|
| ![Routed layout of release 2.0's tile, with the 28 spare clusters outlined in white](runs/sf_slice_route_2_0.png) | ![Routed layout of the compact tile, with the 28 spare clusters outlined](runs/sf_slice_route_3_0_compact.png) |

## Release 3.1

**Release 3.1** changes no RTL, netlist, floorplan, setting or layout of
either tile, and holds the compact tile as release 2.0's tile is held. The
specification's compact limits now fix its outline (26,817 to 26,819 um2,
207.14 to 207.15 um wide), and its globally placed database, final DEF and
routed netlist are compared with their hashes in `tests/cases/layout_hashes`
beside release 2.0's (placements in CI, all three in `make signoff`). The
release run now proves each tile's routed netlist against the RTL and reads
each tile's hand-off views back against the block. The bench's `registers`
run takes `PROTO_ERR`, `ECC_CORR` and `ECC_UNCORR` to 0xFFFF and past it by
the quickest legal traffic, and clears them there; the RTL saturates as the
interface specification says. CI also runs the compact tile's early sign-off
at 800 MHz and the floorplan check's seeded faults on the compact tile, and
the seed regression passed on the compact tile's routed netlist at both
grades. Every figure below is release 3.0's, since no layout changed.

## Release 3.0

**Release 3.0** adds the compact tile: release 2.0's RTL and synthesized
netlist, the same function cycle for cycle, the same pins on the same edges in
the same order, and the same constraints and budgets at both grades, laid out
anew in a 1.6:1 outline of 207.144 x 129.465 um (26,818 um2, 11.6% less than
release 2.0's tile), at 62.07% starting utilization against release 2.0's
54.4%. Release 2.0's tile stays as it is and is rebuilt byte for byte: its
globally placed database, final DEF and routed netlist are compared with their
hashes in `tests/cases/layout_hashes` (placement in CI, all three in
`make signoff`).

The compact tile's floorplan was designed again from the data flow
([runs/compact.rst](runs/compact.rst), *Snoop-filter slice: specification*,
section "Compact tile"): the macro band snapped onto the macros' pin tracks,
the central gap opened to the logic under a placement density cap of 30% with
the ordered output queue in a 16.2 um region under the north register strip,
and a supply mesh whose pitch and offsets come from the band (M8 21.6 um,
M9 22.22 um), with a strap of each rail over every macro. Of five floorplans
judged at the global route, compact_4 was the only one to route without overflow,
and it kept +42.6 ps of setup at 1 GHz there. The macros' clock branches are
tuned at the tree on the extraction rules' estimates, so the macros' window
holds without the routed trim (10.4 ps before it, against release 2.0's
18.8 ps). The north output registers are aimed 55 ps before the registers'
mean (release 2.0's tile: 90 ps), since the compact tile's tree is 38 ps
shorter and 90 ps left the shift mode's output hold 2 ps short.

Releases are named by commit, since tags do not reach the landed repository.
Release 3.1 is commit `4b693cd`, release 3.0 is `5117c82`, release 2.0 is `282f92c`, release 1.4 is
`6864418`, release 1.3 is `5037845`, release 1.2 is `16ba25f`, release 1.1 is
`c90e74d` and release 1.0 is `6fe49b8`. `make signoff` in a clean clone
rebuilds both tiles from the RTL to GDS side by side, then for each tile
writes and reads back its hand-off views, runs the own checks, proves its
routed netlist against the RTL, signs off both grades, compares each with the
record and compares its layout with its three hashes. Each tile's targets
stand alone: a failure of one tile's flow, proof or sign-off does not stop the
other's. Later commits than `4b693cd` change only documents and records.

## Targets and results

The figures of release 2.0's tile are from the `--record` run route_9 and the
release run release_7 of `282f92c`, whose DEF and netlist release_8 and
release_10 rebuilt byte for byte. The compact tile's are from the `--record`
run record_3 on compact_9's database (commit `b4e68f1`) and the release run
release_8 of `5117c82`, whose compact DEF and netlist are compact_9's, byte
for byte, and release_10 of `4b693cd` rebuilt them byte for byte again and
gave the same figures ([runs/release.rst](runs/release.rst), [runs/compact.rst](runs/compact.rst)).

Release 3.0's targets for the compact tile, set as goals in both compact
configurations or as own checks before its first route, beside release 2.0's
tile:

| target | limit | 2.0's tile, 800 MHz | 2.0's tile, 1 GHz | compact, 800 MHz | compact, 1 GHz |
|---|---|---|---|---|---|
| bench figures | exactly release 2.0's | 913 and 533 per 1,000 cycles, 7 cycles, waits 32, 271, 266, 451 | the same | the same | the same |
| power on the workload at TT | at most 48.0 mW (800 MHz), 60.0 mW (1 GHz) | 46.16 mW | 57.40 mW | 45.96 mW | 57.17 mW |
| cell area | at most 6,100 um2 | 5,609.6 um2 | the same layout | 5,602.7 um2 | the same layout |
| starting utilization (`make fpcheck`) | at least 62.0% (compact) | 54.4% | the same layout | 62.07% | the same layout |
| SLVT share (`make vt-check`) | at most 25% of cells | 9.5% placed, 10.2% routed | the same layout | 13.51% placed, 7.79% routed | the same layout |
| hold cells (`make hold-cells`) | at most 2,400, of them 800 on shift paths | 517, 35 on shift paths | the same layout | 667, 17 on shift paths | the same layout |
| spare cells (`make spare-check`) | the specification's lattice, reach and share | 656 in 28 clusters, 1.34% | the same layout | 648 in 28 clusters, 1.29% | the same layout |
| macros' clock window at SS (`make clock-check`) | 20 ps | 6.7 ps after the routed trim, 18.8 ps before | the same layout | 10.1 ps; the routed trim changed nothing | the same layout |

The block's limits, from the specification and the locked limits of each
configuration. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate, and so are power and drop.

| target (the specification's) | limit | 2.0's tile, 800 MHz | 2.0's tile, 1 GHz | compact, 800 MHz | compact, 1 GHz |
|---|---|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs | pass, 16 runs; 20 further seeds on the routed netlist | pass, 16 runs; 20 further seeds on the routed netlist | pass, 16 runs; 20 further seeds on the routed netlist |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 | 7 | 7 |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 | 913 | 913 | 913 |
| core clock at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +109.4 ps | +22.4 ps | +133.0 ps | +42.9 ps |
| setup at TT and FF | at least 0 | +170.5, +202.4 ps | +83.5, +115.4 ps | +197.3, +230.9 ps | +110.3, +143.9 ps |
| hold, 8 ps uncertainty, SS, TT and FF, both modes | at least 0 | +3.1, +2.2, +4.0 ps (worst in the shift mode at TT) | the same: hold does not depend on the period | +19.2, +11.0, +3.4 ps (worst at FF, both modes) | the same |
| shift mode, 100 MHz | setup at least 0 | +4,440 ps | the same | +4,451 ps | the same |
| port budgets (shares of the cycle: ord 65.2% at the pin, req/rsp 44.8%, home 40%, AXI 40%) | met | met in every mode and corner | the same | the same | the same |
| outline | 2.0's tile: frozen at 220.266 x 137.666 um (30,322 to 30,325 um2); compact: 26,817 to 26,819 um2, 207.14 to 207.15 um wide, aspect 1.595 to 1.605 | 30,323.1 um2, unchanged | the same | 26,817.9 um2, 207.144 um, 1.600 | the same |
| layers | M1 to M7 signals, M8 and M9 power only | met | met | met | met |
| static IR drop, 3.5 mW per macro (4.375 at 1 GHz) | at most 3% per rail | 1.59% | 1.98% | 1.75% | 2.18% |
| 256x256 macro | none in netlist or DEF | none | none | none | none |
| size | about 27,000 cells planned (54,000 ceiling) | 27,699 synthesized, 32,199 placed | the same | 27,699 synthesized, 32,231 placed | the same |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 3.1, signed off at both grades on both tiles.** `make signoff
  SIGNOFF_ARGS=--release` in a clean clone of `4b693cd` (release_10), with no
  thread setting and no HOME, rebuilt both tiles and gave `SIGNOFF PASS
  sf_slice`, `sf_slice_1ghz`, `sf_slice_compact` and `sf_slice_compact_1ghz`,
  29 passed each, with nothing open, both routed netlists proved equal to the
  RTL, the hand-off views and bump tables read back, the own checks passing,
  every figure equal to the record, and each tile's placement, final DEF and
  routed netlist equal to their hashes, in 55 minutes. A first run of `00ca538` (release_9) passed the same way; CI on that commit then failed the pin monitor, which `4b693cd` mends (see [runs/release.rst](runs/release.rst)).
- **Release 3.0, signed off at both grades on both tiles.** `make signoff SIGNOFF_ARGS=--release` in a clean
  clone of `5117c82` (release_8), with no thread setting and no HOME, rebuilt
  both tiles and gave `SIGNOFF PASS sf_slice`, `sf_slice_1ghz`,
  `sf_slice_compact` and `sf_slice_compact_1ghz`, 29 passed each, with
  nothing open, every locked limit and goal met, the own checks passing, every
  figure equal to the record, and release 2.0's placement, final DEF and
  routed netlist equal to their hashes, in 69 minutes. The compact tile's DEF
  and netlist are compact_9's, byte for byte.
- **Release 2.0's tile** is rebuilt byte for byte from the shared scripts at
  its own thread count (eight; the compact tile's is seven, and the flow's
  default is each tile's count), so `make signoff` needs no thread setting.
- **Closure of the compact tile.** compact_1 stopped at the global route's pin
  access, because the band's macros stood 18 nm off their M4 tracks.
  compact_2 to compact_5 judged four floorplans at the global route;
  compact_4's routed without overflow. compact_6 to compact_9 routed it and
  changed only the north registers' aims. No class needed the RTL, which stays
  release 2.0's.
- **Own checks**, on both tiles, each with its references from its tile's
  settings: scan shift through all 16 chains, the four-state reset check, the
  SLVT share, the clock check with the macros' window, the hold cells by
  class, the spare cells, the floorplan and scan check, the bump table
  against the floorplan, power by group for each grade, the hand-off views
  read against the block and the abstract against the tile's own reference
  (release 1.1's for release 2.0's tile, the compact tile's first for the
  compact tile).
- **Releases 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0** stay signed off at their commits
  ([runs/release.rst](runs/release.rst)).

Open and weak points:

- The compact tile has 12 VSS bumps against 15 VDD bumps (release 2.0's
  tile: 15 each), since its nine M9 pairs give VDD five bump columns and VSS
  four. Every macro has a strap of each rail over it and
  lies within 29.9 um of a bump of each rail (bound 30.5 um), and the drop is
  2.18% at worst, but VSS carries the current on fewer bumps.
- The compact tile's `req*_data` inputs keep 1.0 ps of hold at FF on the
  router's extraction; sign-off's own extraction gives the tile +3.4 ps at
  worst.
- Release 2.0's tile keeps its macros' window by the routed trim (18.8 ps
  before it), since its layout must not change; the compact tile needs none.
- Hold at sign-off on release 2.0's tile is +2.2 ps at worst (shift mode at
  TT) on a margin that rests on measurements of release 1.0's layout and a
  modelled chip clock. The inputs keep 4.2 ps (`s_axi_*`) to 29 ps on the
  router's extraction and lose 10% of the chip's unshared insertion in flat
  timing, which the neighbours must cover.
- The north outputs keep +28.8 ps of setup at 1 GHz on release 2.0's tile,
  and the paths into their registers pay the time that the outputs gain.
- 221 logic cells in the macros' channels and the strips under the band, the
  macros' pin drivers and read data, lie outside the spares' reach by design
  (release 2.0's tile).
- An empty ACK_DIRTY whose data were in fact dirty leaves no write-back, since
  it names no cluster; the log is how software learns of it.
- The port budgets count from the register whose clock arrives nearest the
  mean, and a change of 0.01 ps in the mean can pick another register and
  move every port's hold by a few ps at one corner.
- The sketched saturating `PROTO_ERR` fix holds the count only once it
  reaches all ones; a count that passes all ones in one cycle would still
  wrap.
- The three hand mutants that change only the macros' clocks are caught only
  by the pin monitor, which sign-off does not run.
- Sign-off's `control` draw set survivor 104 aside by rule; `make
  mutant-proof` proves it equal to the RTL at every output from any shared
  state, under a model that holds `scan_en` at 0 and lets the macros take
  write data only in write cycles. It takes about 8 minutes and runs outside
  CI.
- Sign-off's rtl check rests some compare points (the stage S corrected-way
  registers) on random simulation; the project's own equivalence step proves
  each tile's placed netlist in CI and its routed netlist in `make signoff`.
- Capture and stuck-at coverage are not checked; the scan check only shifts.
- The registers run takes the three error counters past saturation in about
  840,000 cycles, most of them for the ECC counters, which gain at most one
  per arming write of the injection. It is the longest run by far, in
  sign-off's gate-level runs and mutants too. The injection lets an ECC
  counter step by one a cycle at most, so a step past 0xFFFF by two or three
  in one cycle is checked on `PROTO_ERR` alone.
- The static drop was analysed only at each tile's signed-off bump grid.
- The bench infers the serialization order from the outputs. Further seeds
  narrow but do not rule out a false failure on others.
- No model checks the bound on the home-port waits; the bench's `slow_home`
  run measures them.
- The SRAM macro has only a typical timing view, so every path into or out of
  it is an estimate, derated by 10%.
- The model check runs at two or three clusters and three or four lines (see
  [doc/model_check.rst](doc/model_check.rst)).
- The kit's DRC deck ran on a sample of the die's windows, as the sign-off does
  at this size, and ASAP7 has no antenna rules and no device-level LVS.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It synthesizes the netlist, lays out both tiles side by side through global
placement, and runs: the sign-off command's lock, design, bench and mutant
checks at 800 MHz on release 2.0's configuration, its lock, design and bench
checks at 1 GHz, and the lock and design checks of both compact
configurations; the 13 hand mutants of the empty ACK_DIRTY handling, the 8
saturation mutants of the error counters, the pin monitor under every
testbench run and the hand mutants of release 1.2; and for each tile the
comparison of its placement with its release hash, the flow's checks through
global placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout at both grades, the floorplan and scan
check and its seeded faults (with the flow checks' seeded faults on release
2.0's tile). It ends with a line counting the 19 steps that passed and
failed. It took 10.6 minutes (633 s) from a clean clone of `4b693cd` on an otherwise idle
machine, within the 20 minutes.

Every layout target takes `TILE=sf_slice` (release 2.0's tile, the default,
in `build/flow`) or `TILE=sf_slice_compact` (in `build/compact`).

| target | what it does |
|---|---|
| `make signoff` | rebuilds both tiles from synthesis to GDS; for each tile writes and reads back the hand-off views, compares the bump table with the floorplan, runs the own checks, proves the routed netlist, signs off both grades, compares each with the record and the layout with its hashes (`SIGNOFF_ARGS` reaches every sign-off) |
| `make signoff-tile` | the same for one tile |
| `make grt` | the flow to the global route, where changes are judged |
| `make congestion-map` | the cells' density with the router's overflow markers, from the global route |
| `make release-hashes` | the tile's placement, final DEF and routed netlist against their release hashes (with `release-placement-hash` for the placement alone and `release-hashes-faults`) |
| `make bump-sources` | writes the bump table from the tile's floorplan and compares it with the tile's configuration (with `bump-sources-faults`) |
| `make signoff-timing` | sign-off's slack and electrical checks of both grades on the final layout |
| `make empty-ack-mutants` | the 13 hand mutants of the empty ACK_DIRTY handling, each of which the testbench's `cases` run must catch |
| `make saturation-mutants` | the 8 hand mutants of the error counters' saturation and clearing, each of which the testbench's `registers` run must catch |
| `make mutant-proof` | the proof that sign-off's mutant 104 changes no output (with `mutant-proof-faults`, and `mutant-proof-checker` for the equivalence checker's attempt, which ends without an answer) |
| `make macro-bench` | the pin monitor at every macro's pins under every testbench run |
| `make hand-mutants` | the 20 hand mutants, each of which the testbench alone or, for the macros' clocks, the pin monitor must catch |
| `make clock-check` | insertion, skew, port registers and the macros' window at SS, TT and FF (with `clock-check-faults`) |
| `make spare-check` | the spare cells' reach, share and ties on the final DEF (with `-faults` and `-used-faults` targets) |
| `make hold-cells`, `power-groups`, `abstract-check` | hold cells by class, power by group from a sign-off's output, and the abstract against the tile's reference (each with a `-faults` target) |
| `make fpcheck` | the floorplan and scan check on the placed layout (with `fpcheck-faults`) |
| `make route-picture` | the routed layout's picture |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode and grade, with their hashes in `SHA256SUMS`, in the tile's `handoff/` folder |
| `make handoff-check` | reads the views against the routed block (abstract, port timing by corner with the block's derates, each SDC on its own) and the abstract against the tile's reference |
| `make handoff-check-faults` | writes an SS view without derates and must see the port comparison fail |
| `make equivalence-final` | the equivalence step on the routed netlist against the RTL (with `equivalence-final-faults`, an XOR2 turned into an XNOR2) |
| `make -j4 seeds seeds-netlist` | the random runs on further seeds, on the RTL and on the routed netlist (outside CI; `SIM_PERIOD_NS=1.0` for the 1 GHz grade) |
| `make bench` | every bench run in the simulator, four-state |
| `make model` | the two Murphi models (needs the Debian package rumur: `make -C model deps`) |
| `make scan-check xcheck vt-check` | the scan shift simulation, the four-state reset check and the SLVT share |

`build/` holds every result and is never committed. A stage reruns when the
hash of its inputs changes. Each tile's thread count is in its settings
(`flow/tiles`), since the layout depends on it; `THREADS` overrides it for
trials only.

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
- [Integration notes](doc/integration.rst), with both tiles' outlines, pins, budgets, insertion and bump sites
- [Compact tile: release 3.0](runs/compact.rst)
- [Speed grade: release 2.0](runs/speed_grade.rst)
- [Runs](runs/README.rst), with a record of each run that decided something
- [Own checks](checks/README.rst)
