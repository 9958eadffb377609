# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout](runs/sf_slice_route.png)

## Targets and results

Figures are from route_3: `make signoff` in a clean checkout of commit
`d11016e`, which rebuilt the block from RTL to GDS, ran the project's own checks
and gave **SIGNOFF PASS** (see [runs/signoff_report.rst](runs/signoff_report.rst)).
Timing that touches the SRAM macros rests on their typical-only view and is an
estimate.

| target (the specification's) | limit | result |
|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 11 runs, and from four random starts on both netlists |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 965 (16% of requests evict) |
| rate at 8,192 lines (eviction-bound, reported) | none | 624 (40% evict) |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +78.9 ps |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +5.7 ps (FF) |
| shift mode, 100 MHz | setup and hold at least 0 | +4,409 ps setup, hold as above |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner |
| clock insertion at SS for the north budget | under 270 ps | 246 ps worst, 231 ps mean |
| outline | rectangle 1.6:1, 54% starting utilization | 217.242 x 135.776 um (1.600), 54.0% |
| layers | M1 to M7 signals, M8 and M9 power only | met |
| SLVT share | at most 25% of cells | 3.3% placed, 4.3% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 2.73% VDD, 2.44% VSS |
| 256x256 macro | none in netlist or DEF | none; the platform copy has no such view |
| size | 48,000 cells planned (96,000 ceiling) | 23,198 synthesized at `TRACKER_ENTRIES` 32 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass |

## Status

- **Signed off.** The whole sign-off (function, logic, timing in `func` and
  `shift` at SS, TT and FF, layout, DRC, LVS, power and drop) gave SIGNOFF PASS
  on route_3 at `d11016e`, with `signoff/pending` empty. The project's own checks
  (scan shift through all 16 chains, four-state reset check, SLVT share, clock
  insertion and skew) pass in the same `make signoff`.
- **RTL frozen** at `28f7e34` with `TRACKER_ENTRIES` = 32, 23,198 synthesized
  cells and a die of 217.242 x 135.776 um (29,496 um2), see
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst).
- **Hand-off views** (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
  for `func` and `shift`) are built by `make handoff` and by `make signoff`.

Open and weak points:

- The design has about half the planned 48,000 cells. The plan's figure was an
  estimate, and no value of `TRACKER_ENTRIES` in the accepted range comes
  nearer, so the outline follows the synthesized area.
- Mutants pass the sign-off's bars, but four survive and still want a better
  test: two on the round-robin pointer of the arbiter (`sf_arbiter.sv` line
  67) and two on the clearing of a woken port's park state (`sf_req_port.sv`
  line 122). They change only the order among ports or when a parked port
  replays, which the bench does not yet pin down (CI run at `63db11f`).
- Bench commits after `d11016e` were run through CI's subset only (lock,
  design, bench, coverage, mutants), not a whole sign-off. The eviction-bound
  rate they print, 642 against the recorded 624, lies outside the record's 2%,
  so the next whole run must be made with `--record`.
- Coverage is 100% of lines and 99.1% of branches. The two branches not reached
  are the test-mode reset bypass in `sf_reset_pipe.sv`, which the functional
  bench never enters; the scan check runs with `test_mode` high, but on the
  netlist.
- The SRAM macro has only a typical timing view, so every path into or out of
  it is an estimate, derated by 10%.
- The model check runs at two or three clusters and three or four lines. Larger
  sizes and all four opcodes in the pipeline model did not finish within five
  minutes (see [doc/model_check.rst](doc/model_check.rst)).
- The kit's DRC deck ran on a sample of the die's windows, as the sign-off does
  at this size, and ASAP7 has no antenna rules and no device-level LVS.
- `lock` is judged only where the project's lock folder sits beside the
  checkout, as in CI; in the clean checkout of route_3 it was not applicable.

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
