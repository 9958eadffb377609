# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 with eight 256x128 SRAM macros, two per directory bank, and comes in two
speed grades on one layout: closed at 1 GHz at SS and signed off at 1 GHz and
at 800 MHz.

![Routed layout of release 2.0, with the 28 spare clusters outlined in white](runs/sf_slice_route_2_0.png)

## Targets and results

**Release 2.0** is the block's 1 GHz grade. The function is release 1.4's
cycle for cycle, and the pins, pin order, outline, macros and supply grid are
unchanged; the layout is placed and routed anew for 1.0 ns. The functional
constraints take the core clock's period from the grade and give every port
budget as its 800 MHz share of the cycle, so one file serves both grades.
Synthesized and repaired for 1.0 ns, every register-to-register path met at
the global route, and only the north outputs needed a change: their registers are clocked 90 ps
before the tree's mean, on branches near the root, and sign-off lists them as
clocked apart. The routed ECO trims the macros' clock branches by cell flavor,
which brings the eight macros within the specification's 20 ps window that
release 1.3 missed ([runs/speed_grade.rst](runs/speed_grade.rst)).

Releases are named by commit, since tags do not reach the landed repository.
Release 2.0 is commit `282f92c`, release 1.4 is `6864418`, release 1.3 is
`5037845`, release 1.2 is `16ba25f`, release 1.1 is `c90e74d` and release 1.0
is `6fe49b8`. `make signoff` in a clean clone rebuilds release 2.0 from its
RTL to GDS, writes the hand-off views, runs the own checks and signs off both
grades; `make handoff` writes the views to `build/flow/handoff/`. Release 1.4
was a metal-only fix on release 1.3's routed database, and both are rebuilt
from `6864418`, whose `make signoff` rebuilds 1.3 and applies the fix; the
other releases are rebuilt from their commits
([runs/release.rst](runs/release.rst)). The figures below are from the
`--record` run route_9 on the layout of `fad554c` (speed_2's) and the release
run release_7 of `282f92c`, whose routed DEF and netlist are route_9's, byte
for byte. Later commits change only documents, records, tests and one
comment of the macros' clock trim, with which the ECO stage gives the same
DEF and netlist again.

Release 2.0's targets, set as goals in both configurations before the first
route:

| target | limit | 800 MHz | 1 GHz |
|---|---|---|---|
| bench figures | exactly release 1.4's | 913 and 533 per 1,000 cycles, 7 cycles, waits 32, 271, 266, 451 | the same |
| power on the workload at TT | at most 48.0 mW (800 MHz), 60.0 mW (1 GHz) | 46.16 mW (1.4: 45.78) | 57.40 mW |
| cell area | at most 6,100 um2 | 5,609.6 um2 (1.4: 5,511.5) | the same layout |
| SLVT share (`make vt-check`) | at most 25% of cells | 9.5% placed, 10.2% routed (1.4: 3.3%) | the same layout |
| hold cells (`make hold-cells`) | at most 2,400, of them 800 on shift paths | 517, 35 on shift paths | the same layout |
| spare cells (`make spare-check`) | the specification's lattice, reach and share | 656 in 28 clusters, reach met, 1.34% | the same layout |
| macros' clock window at SS (`make clock-check`) | 20 ps | 6.7 ps (1.3 and 1.4: 27.1 ps) | the same layout |

The block's limits, from the specification. Timing that touches the SRAM
macros rests on their typical-only view and is an estimate, and so are power
and drop.

| target (the specification's) | limit | 800 MHz | 1 GHz |
|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs | pass, 16 runs at 1.0 ns; 20 further seeds on the routed netlist |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 | 913 |
| core clock at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +109.4 ps (1.4: +71.7) | +22.4 ps |
| setup at TT and FF | at least 0 | +170.5, +202.4 ps | +83.5, +115.4 ps |
| hold, 8 ps uncertainty, SS, TT and FF, both modes | at least 0 | +3.1, +2.2, +4.0 ps (worst +2.2, shift mode at TT) | the same: hold does not depend on the period |
| shift mode, 100 MHz | setup at least 0 | +4,440 ps | the same |
| port budgets (shares of the cycle: ord 65.2% at the pin, req/rsp 44.8%, home 40%, AXI 40%) | met | met in every mode and corner | met in every mode and corner |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | unchanged | unchanged |
| layers | M1 to M7 signals, M8 and M9 power only | met | met |
| static IR drop, 3.5 mW per macro (4.375 at 1 GHz) | at most 3% per rail | 1.59% worst rail | 1.98% worst rail |
| 256x256 macro | none in netlist or DEF | none | none |
| size | about 27,000 cells planned (54,000 ceiling) | 27,699 synthesized, 32,199 placed | the same layout |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 2.0, signed off at both grades.** `make signoff THREADS=8
  SIGNOFF_ARGS=--release` in a clean clone of `282f92c` (release_7) rebuilt
  the block and gave `SIGNOFF PASS sf_slice: 29 passed` and `SIGNOFF PASS
  sf_slice_1ghz: 29 passed`, with nothing open, every locked limit and goal
  met, the own checks passing and every figure equal to the record, in 47
  minutes. Its DEF and routed netlist are route_9's, byte for byte.
- **Closure.** speed_1, the flow of release 1.4 with the 1 GHz constraints,
  met every register-to-register path at the global route and left only the
  north outputs, -37.5 ps at `ord_data[55]`. Release 1.3's own layout timed
  at 1.0 ns had failed 176 ends in seven classes, but it had been sized for
  1.25 ns. No RTL change had a reason from a report, so the RTL stays release
  1.4's. speed_2 took the output registers to their own branches and trimmed
  the macros' clock, and its database is the release's.
- **Own checks.** Scan shift through all 16 chains (7,966 flip-flops), the
  four-state reset check, the SLVT share, the clock check with the macros'
  window, the hold cells by class, the spare cells, the power by group of
  each grade, the hand-off views read against the block and the abstract
  against release 1.1's.
- **Releases 1.4, 1.3, 1.2, 1.1 and 1.0** stay signed off at their commits
  ([runs/release.rst](runs/release.rst)).

Open and weak points:

- Hold at sign-off is +2.2 ps at worst (shift mode at TT; +4.0 ps in the
  functional mode at FF) on a margin that rests on measurements of release
  1.0's layout and a modelled chip clock. The inputs keep 4.2 ps
  (`s_axi_*`) to 29 ps on the router's extraction and lose 10% of the chip's
  unshared insertion in flat timing, which the neighbours must cover.
- The north outputs keep +28.8 ps of setup at 1 GHz, and the paths into
  their registers pay the 90 ps that the outputs gain.
- The macros' window rests on a trim after routing: before it the routed
  macros spread 18.8 ps, bank 3 earliest, as in release 1.3, because the
  tree tunes their branches on placement estimates.
- 221 logic cells in the macros' channels and the strips under the band, the
  macros' pin drivers and read data, lie outside the spares' reach by design.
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
- Sign-off's rtl check rested 251 of 25,058 compare points (the stage S
  corrected-way registers) on random simulation in route_9; the project's own
  equivalence step proves the placed netlist in CI and the routed one with
  `make equivalence-final`.
- Capture and stuck-at coverage are not checked; the scan check only shifts.
- `PROTO_ERR`'s saturation is not exercised by the bench.
- The static drop was analysed only at the signed-off bump grid.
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

It runs the sign-off command's lock, design, bench and mutant checks at
800 MHz and its lock, design and bench checks at 1 GHz, the 13 hand mutants
of the empty ACK_DIRTY handling, the pin monitor under every testbench run,
the hand mutants of release 1.2, the flow through global placement with its
checks, the equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout at both grades and the floorplan and scan
check, and ends with a line counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds the block from synthesis to GDS, writes the hand-off views, runs the own checks, signs off both grades and compares each with the record (`SIGNOFF_800MHZ_ARGS`, `SIGNOFF_1GHZ_ARGS` reach one grade) |
| `make grt` | the flow to the global route, where changes are judged |
| `make signoff-timing` | sign-off's slack and electrical checks of both grades on the final layout |
| `make empty-ack-mutants` | the 13 hand mutants of the empty ACK_DIRTY handling, each of which the testbench's `cases` run must catch |
| `make mutant-proof` | the proof that sign-off's mutant 104 changes no output (with `mutant-proof-faults`, and `mutant-proof-checker` for the equivalence checker's attempt, which ends without an answer) |
| `make macro-bench` | the pin monitor at every macro's pins under every testbench run |
| `make hand-mutants` | the 20 hand mutants, each of which the testbench alone or, for the macros' clocks, the pin monitor must catch |
| `make clock-check` | insertion, skew, port registers and the macros' window at SS, TT and FF (with `clock-check-faults`) |
| `make spare-check` | the spare cells' reach, share and ties on the final DEF (with `-faults` and `-used-faults` targets) |
| `make hold-cells`, `power-groups`, `abstract-check` | hold cells by class, power by group from a sign-off's output, and the abstract against release 1.1's (each with a `-faults` target) |
| `make route-picture` | the routed layout's picture |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode and grade, in `build/flow/handoff/` |
| `make handoff-check` | reads the views against the routed block (abstract, port timing by corner with the block's derates, each SDC on its own) and the abstract against release 1.1's |
| `make equivalence-final` | the equivalence step on the routed netlist against the RTL |
| `make handoff-check-faults` | writes an SS view without derates and must see the port comparison fail |
| `make -j4 seeds seeds-netlist` | the random runs on further seeds, on the RTL and on the routed netlist (outside CI; `SIM_PERIOD_NS=1.0` for the 1 GHz grade) |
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
- [Speed grade: release 2.0](runs/speed_grade.rst)
- [Runs](runs/README.rst), with a record of each run that decided something
- [Own checks](checks/README.rst)
