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
| ![Routed layout of release 2.0's tile, release 3.2, with the 28 spare clusters outlined in white](runs/sf_slice_route_3_2.png) | ![Routed layout of the compact tile, release 3.2, with the 28 spare clusters outlined](runs/sf_slice_route_3_2_compact.png) |

## Release 3.2

**Release 3.2** mends two faults of the RTL that were seen at the ports, and
lays out both tiles again for it. A response transferred one edge after the
response that freed its entry was neither applied nor logged. It is now stale,
and `PROTO_ERR` counts and logs it, as the interface specification says in
"Response channels". The bank rule skipped a head for a request that a block
in stage S had cancelled, and no longer does, so a request can issue a cycle
earlier under contention. The bench's `cases` run checks both at 32 and
24 tracker entries (`make bench BENCH_TRACKER_ENTRIES=24`), and failed on
release 3.1's RTL. The bank fix moves the bench figures: 917 and 538 requests
per 1,000 cycles, and slow-home waits of 299, 290 and 335 cycles (release 3.1:
913, 533, 271, 266 and 451).

Both tiles keep their outlines, pins, floorplans, constraints and budgets, and
each is still one layout for both grades. Two flow changes closed them
([runs/port_faults.rst](runs/port_faults.rst)). A clock-tree leaf that drives
spare flip-flops alone, as the central gap's do, is fed again from the root
through small buffers aimed at the registers' mean, since the tree builder's
leaves for them came 33 ps late on release 2.0's tile, over the clock check's
270 ps insertion bound. The global router holds back 10% of M4 and M6 in
place of 15%, since single gcell edges on those layers at the mouths of the
gap and the channels went one track over whenever the netlist or the tree
moved. Each tile's placement, final DEF and routed netlist are held by new
hashes in `tests/cases/layout_hashes`; release 3.1's stay there and match at
its commit only.

Releases are named by commit, since tags do not reach the landed repository.
Release 3.2 is commit `910a21e`, release 3.1 is `4b693cd`, release 3.0 is
`5117c82`, release 2.0 is `282f92c`, release 1.4 is `6864418`, release 1.3 is
`5037845`, release 1.2 is `16ba25f`, release 1.1 is `c90e74d` and release 1.0
is `6fe49b8`. Each rebuilds its own layouts from its commit: release 3.1's
with its hashes (`release_2_0.sha256`, `release_3_0_compact.sha256`), release
1.4's metal-only ECO and release 1.1's functional ECO with their scripts and
patches under `eco/` at their commits. `make signoff` in a clean clone
rebuilds both tiles from the RTL to GDS side by side, then for each tile
writes and reads back its hand-off views, runs the own checks, proves its
routed netlist against the RTL, signs off both grades, compares each with the
record and compares its layout with its three hashes. Each tile's targets
stand alone: a failure of one tile's flow, proof or sign-off does not stop the
other's. Later commits than `910a21e` change only documents and records.

## Targets and results

The figures are release 3.2's: the `--record` runs record_4 on ports_11's
layouts of both tiles and the release run release_11 of `910a21e`,
which rebuilt them byte for byte ([runs/port_faults.rst](runs/port_faults.rst),
[runs/release.rst](runs/release.rst)).

The tiles' own targets, set as goals in the configurations or as own checks:

| target | limit | 2.0's tile, 800 MHz | 2.0's tile, 1 GHz | compact, 800 MHz | compact, 1 GHz |
|---|---|---|---|---|---|
| bench figures | exactly the RTL's | 917 and 538 per 1,000 cycles, 7 cycles, waits 32, 299, 290, 335 | the same | the same | the same |
| power on the workload at TT | at most 48.0 mW (800 MHz), 60.0 mW (1 GHz) | 46.10 mW | 57.33 mW | 45.76 mW | 56.92 mW |
| cell area | at most 6,100 um2 | 5,605.3 um2 | the same layout | 5,570.6 um2 | the same layout |
| starting utilization (`make fpcheck`) | 2.0's tile at least 54%; compact 62.0% at release 3.0 | 54.30% | the same layout | 61.94%, under 62.0% (fixed outline, smaller netlist) | the same layout |
| SLVT share (`make vt-check`) | at most 25% of cells | 12.83% placed, 10.94% routed | the same layout | 13.22% placed, 7.78% routed | the same layout |
| hold cells (`make hold-cells`) | at most 2,400, of them 800 on shift paths | 697, 49 on shift paths | the same layout | 489, 9 on shift paths | the same layout |
| spare cells (`make spare-check`) | the specification's lattice, reach and share | 654 in 28 clusters, 1.33% | the same layout | 650 in 28 clusters, 1.31% | the same layout |
| clock at SS (`make clock-check`) | insertion at most 270 ps, skew 50 ps, macros' window 20 ps | 255.7 ps, 40.6 ps, 16.1 ps (22.1 before the routed trim) | the same layout | 230.4 ps, 25.9 ps, 6.2 ps (11.0 before) | the same layout |

The block's limits, from the specification and the locked limits of each
configuration. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate, and so are power and drop.

| target (the specification's) | limit | 2.0's tile, 800 MHz | 2.0's tile, 1 GHz | compact, 800 MHz | compact, 1 GHz |
|---|---|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs; 20 further seeds on the routed netlist | the same | the same | the same |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 | 7 | 7 |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 917 | 917 | 917 | 917 |
| core clock at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +91.3 ps | +4.3 ps | +128.1 ps | +41.1 ps |
| setup at TT and FF | at least 0 | +149.9, +179.9 ps | +62.9, +92.9 ps | +192.8, +227.5 ps | +105.8, +140.4 ps |
| hold, 8 ps uncertainty, SS, TT and FF, both modes | at least 0 | +14.4, +10.9, +3.8 ps (worst at FF, both modes) | the same: hold does not depend on the period | +16.1, +9.2, +3.3 ps (worst at FF, both modes) | the same |
| shift mode, 100 MHz | setup at least 0 | +4,457 ps | the same | +4,416 ps | the same |
| port budgets (shares of the cycle: ord 65.2% at the pin, req/rsp 44.8%, home 40%, AXI 40%) | met | met in every mode and corner | the same | the same | the same |
| outline | 2.0's tile: frozen at 220.266 x 137.666 um (30,322 to 30,325 um2); compact: 26,817 to 26,819 um2, 207.14 to 207.15 um wide, aspect 1.595 to 1.605 | 30,323.1 um2 | the same | 26,817.9 um2, 207.144 um, 1.600 | the same |
| layers | M1 to M7 signals, M8 and M9 power only | met | met | met | met |
| static IR drop, 3.5 mW per macro (4.375 at 1 GHz) | at most 3% per rail | 1.82% | 2.27% | 1.76% | 2.19% |
| 256x256 macro | none in netlist or DEF | none | none | none | none |
| size | about 27,000 cells planned (54,000 ceiling) | 27,242 synthesized, 31,908 placed | the same | 27,242 synthesized, 31,928 placed | the same |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 3.2, signed off at both grades on both tiles.** `make signoff
  SIGNOFF_ARGS=--release` in a clean clone of `910a21e` (release_11), with no
  thread setting and no HOME, rebuilt both tiles and gave `SIGNOFF PASS
  sf_slice`, `sf_slice_1ghz`, `sf_slice_compact` and `sf_slice_compact_1ghz`,
  29 passed each, with nothing open, both routed netlists proved equal to the
  RTL, the hand-off views and bump tables read back, the own checks passing,
  every figure equal to the record, and each tile's placement, final DEF and
  routed netlist equal to release 3.2's hashes, in 52 minutes
  ([runs/release.rst](runs/release.rst)). The seed regression passed on the
  RTL and both routed netlists at both grades.
- **Closure of release 3.2.** ports_1 to ports_10 laid out the new RTL with
  release 3.1's scripts and with changes to the spare flip-flops' clocks and
  the global router's reserve, and ports_11 closed both tiles
  ([runs/port_faults.rst](runs/port_faults.rst)). record_4 signed off each
  configuration with `--record` (SIGNOFF PASS, four times).
- **Own checks**, on both tiles, each with its references from its tile's
  settings: scan shift through all 16 chains, the four-state reset check, the
  SLVT share, the clock check with the macros' window, the hold cells by
  class, the spare cells, the floorplan and scan check, the bump table
  against the floorplan, power by group for each grade, the hand-off views
  read against the block and the abstract against the tile's own reference
  (release 1.1's for release 2.0's tile, the compact tile's first for the
  compact tile).
- **Releases 3.1, 3.0, 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0** stay signed off at
  their commits ([runs/release.rst](runs/release.rst)).

Open and weak points:

- Release 2.0's tile keeps +4.3 ps of setup at SS at 1 GHz, on the
  `ord_data` outputs (release 3.1: +22.4 ps). Its north branches take the
  tree node nearest their aim, 90 ps before the mean, and no nearer node was
  there: they came 44 to 53 ps before it. The paths into those registers have
  the slack that the outputs lack.
- The compact tile's starting utilization is 61.94%, under release 3.0's
  target of 62.0%, because its outline is fixed and release 3.2's netlist is
  33 um2 smaller. The floorplan check's floor stands at 61.9% for it.
- The compact tile has 12 VSS bumps against 15 VDD bumps (release 2.0's
  tile: 15 each), since its nine M9 pairs give VDD five bump columns and VSS
  four. Every macro has a strap of each rail over it and lies within 29.9 um
  of a bump of each rail (bound 30.5 um), and the drop is 2.19% at worst, but
  VSS carries the current on fewer bumps.
- The global router holds back 10% of M4 and M6 for the detailed router, 5
  points less than before. The compact tile's tightest gcells stand at 117%
  of what the detailed router can fill; it routed them with no violation.
- Release 2.0's tile keeps its macros' window by the routed trim (22.1 ps
  before it); tuned on the extraction rules' estimates, as the compact tile
  is, it reached 20.1 ps, which the trim could not narrow.
- Hold at FF is +3.8 ps on release 2.0's tile and +3.3 ps on the compact
  tile in sign-off, on a margin that rests on measurements of release 1.0's
  layout and a modelled chip clock. The inputs lose 10% of the chip's
  unshared insertion in flat timing, which the neighbours must cover.
- The new tests send each repeated response with the first one's type and
  mask, use eviction entry 32 alone, and do not meet a new allocation of the
  entry. The bank case uses bank 1, ports 0 and 1 and a block on a line
  match alone, and infers the grant's cycle from the home read, so it needs a
  quiet home port.
- At 24 tracker entries the workload serializes 741 requests per 1,000
  cycles, under the 750 that the requirements state at 32 entries.
- Verilator and the four-state simulator print different bench figures for
  the same RTL and seed (917 against 920 on the workload at 32 entries).
  Sign-off's figures are Verilator's.
- 224 logic cells in the macros' channels and 26 in the strips under the
  band, the macros' pin drivers and read data, lie outside the spares' reach
  by design (release 2.0's tile).
- An empty ACK_DIRTY whose data were in fact dirty leaves no write-back, since
  it names no cluster; the log is how software learns of it.
- The port budgets count from the register whose clock arrives nearest the
  mean, and a change of 0.01 ps in the mean can pick another register and
  move every port's hold by a few ps at one corner.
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
- The compact tile's `-faults` targets of the abstract, bump and hand-off
  checks run outside `make signoff`, and a tile's failed proof was not staged
  to show that the other tile goes on.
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
failed. It took 13.6 minutes (813 s) from a clean clone of `910a21e`, within
the 20 minutes.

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
| `make bench BENCH_TRACKER_ENTRIES=24` | every bench run at 24 tracker entries, in a build folder of its own (also for `bench-verilator`) |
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
- [Two faults at the ports: release 3.2's layouts](runs/port_faults.rst)
- [Compact tile: release 3.0](runs/compact.rst)
- [Speed grade: release 2.0](runs/speed_grade.rst)
- [Runs](runs/README.rst), with a record of each run that decided something
- [Own checks](checks/README.rst)
