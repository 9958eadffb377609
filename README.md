# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout](runs/sf_slice_route.png)

## Targets and results

Figures are from route_5: `make signoff SIGNOFF_ARGS=--record` in a clean
checkout of commit `db4f050`, which rebuilt the block from RTL to GDS, ran the
project's own checks and gave **SIGNOFF PASS** (see
[runs/signoff_report.rst](runs/signoff_report.rst)). Later commits change only
documents, run records and the make target name of the equivalence step, and
CI passed on them at `706c5bf`. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate.

| target (the specification's) | limit | result |
|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 12 runs, and from four random starts on both netlists |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 924 (16% of requests evict, 21% of victims dirty) |
| rate at 8,192 lines (eviction-bound, reported) | none | 519 (41% evict) |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +69.3 ps |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +4.0 ps (FF) |
| shift mode, 100 MHz | setup and hold at least 0 | +4,421 ps setup, hold as above |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner |
| clock insertion at SS for the north budget | under 270 ps | 235 ps worst, 223 ps mean |
| outline | rectangle 1.6:1, 54% starting utilization | 220.266 x 137.666 um (1.600), 54.0% |
| layers | M1 to M7 signals, M8 and M9 power only | met |
| SLVT share | at most 25% of cells | 2.5% placed, 4.0% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 2.99% VDD, 2.26% VSS |
| 256x256 macro | none in netlist or DEF | none; the platform copy has no such view |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 26,580 synthesized at `TRACKER_ENTRIES` 32 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass |

## Status

- **Signed off.** The whole sign-off (function, logic, timing in `func` and
  `shift` at SS, TT and FF, layout, DRC, LVS, power and drop) gave SIGNOFF PASS
  on route_5 at `db4f050`, with `signoff/pending` empty. The project's own
  checks (scan shift through all 16 chains, four-state reset check, SLVT share,
  clock insertion and skew) pass in the same `make signoff`.
- **Protocol change.** A second review of the plan found six cases (design
  review R1 to R6). The specification now has three acknowledgement types, so
  that a tracker or eviction entry sends the write-back of modified data, or
  the home read that a snoop without data needs, and holds its line until that
  completes. `CTRL` resets to 0 under either reset, and a core reset requires
  the clusters to drop the slice's lines. The RTL, the bench, both Murphi models
  and the documents follow, see [runs/protocol_change.rst](runs/protocol_change.rst).
- **RTL frozen** at `c0c5cea` with `TRACKER_ENTRIES` = 32, 26,580 synthesized
  cells and a die of 220.266 x 137.666 um (30,323 um2). The first freeze, at
  `28f7e34`, moved because the protocol change is too large for an ECO, see
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst).
- **Verification.** The bench's 12 runs pass on the RTL and on both
  netlists, with 100% of lines covered and every mutant of the sign-off's
  draw caught (30 of 30, and 20 of 20 in control logic). The data check in
  every run fails when a write-back or a no-data home read is left out.
- **Hand-off views** (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
  for `func` and `shift`) are built by `make handoff` and by `make signoff`.

Open and weak points:

- The outline grew from 217.242 x 135.776 um at the first freeze to
  220.266 x 137.666 um with the protocol change, so the integrator's floorplan
  must take the new LEF.
- The static drop on VDD is 2.99% against 3%, at bank 3's high macro, with the
  mesh straps already at the deck's largest width. Hold at FF is +4.0 ps.
- Coverage is 100% of lines and 99.2% of branches. The two branches not reached
  are the test-mode reset bypass in `sf_reset_pipe.sv`, which the functional
  bench never enters; the scan check runs with `test_mode` high, but on the
  netlist.
- The bench's responder never sends an acknowledgement that names only
  clusters that are not pending except in one directed case, and never two
  ACK_DIRTY to one entry, which the specification leaves undefined. Its
  serialization order is inferred from the outputs, and a rare false failure on
  other random seeds cannot be ruled out.
- An entry's own home request can wait behind lower-numbered entries for as
  long as the home agent takes fewer requests than they make.
- The SRAM macro has only a typical timing view, so every path into or out of
  it is an estimate, derated by 10%.
- The model check runs at two or three clusters and three or four lines, and
  the four-line pipeline run leaves out the entries' second wait to finish in
  five minutes (see [doc/model_check.rst](doc/model_check.rst)).
- The kit's DRC deck ran on a sample of the die's windows, as the sign-off does
  at this size, and ASAP7 has no antenna rules and no device-level LVS.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout and the floorplan
and scan check, and ends with a line counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds from synthesis to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode in `build/handoff/` |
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
