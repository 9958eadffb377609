# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout](runs/sf_slice_route.png)

## Targets and results

**Release 1.0** is commit `6fe49b8`, tagged `v1.0`. The figures below are from
its release run: `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
that commit, which rebuilt the block from RTL to GDS, ran the project's own
checks and gave **SIGNOFF PASS** with nothing open (see
[runs/release.rst](runs/release.rst)). Later commits change only run records and documents.
Timing that touches the SRAM macros rests on their typical-only view and is an
estimate.

| target (the specification's) | limit | result |
|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs; 300 further random seeds on the RTL and 20 on the routed netlist of route_6 |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 (17% of requests evict, 23% of victims dirty) |
| rate at 8,192 lines (eviction-bound, reported) | none | 533 (40% evict) |
| home port under a slow home agent (one transfer in four cycles) | 9 transfers for a queued request, 81 for an entry | longest waits 32 cycles (queued), 271 (tracker entry), 266 (eviction entry) |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +59.1 ps |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +10.8 ps (FF), kept for flat timing in the chip |
| shift mode, 100 MHz | setup and hold at least 0 | +4,410 ps setup, hold as above |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner |
| clock insertion at SS for the north budget | under 270 ps | 245 ps worst, 229 ps mean |
| macro clock | 80 ps before the registers' mean at SS | 68 to 92 ps before it |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | 220.266 x 137.666 um, 30,323 um2 |
| layers | M1 to M7 signals, M8 and M9 power only | met |
| SLVT share | at most 25% of cells | 3.0% placed, 4.3% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 1.99% VDD, 1.38% VSS |
| 256x256 macro | none in netlist or DEF | none; the platform copy has no such view |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 26,799 synthesized at `TRACKER_ENTRIES` 32 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass |

## Status

- **Signed off and released.** The whole sign-off (function, logic, timing in
  `func` and `shift` at SS, TT and FF, layout, DRC, LVS, power and drop) gave
  SIGNOFF PASS with `--release` at `6fe49b8` (release_1), with the outline
  goals met and every figure within 2% of `runs/signoff.csv`, and before that
  with `--record` on route_6 at `1a7abe7`, the same layout. The project's own
  checks (scan shift through all 16 chains, four-state reset check, SLVT
  share, clock insertion and skew) pass in the same `make signoff`, and CI
  passed on the release commit.
- **Closure** ([runs/closure.rst](runs/closure.rst)). The outline is fixed in
  the flow's settings, and the floorplan stops above 55% of the frozen core.
  The static drop was cured at its cause: the bump rows now cover the macro
  band for both rails, and M7 straps over each macro relieve the M6 straps that
  carried their current sideways. The block keeps about 10 ps of hold at FF
  for the chip's flat timing. All four banks' macros are clocked 80 ps before
  the registers' mean by design, within 12 ps once routed.
- **Third review** (design review P1 to P5). Each cluster's requests must enter
  through one port, and a second write-back after SNP_SHARED is specified. The
  home port now alternates between entries and serializations with entries
  round robin, so every wait is bounded, and core-domain register accesses are
  held during a core reset. The RTL changed for P2 and P4 after the freeze;
  the outline did not move. The bench, the reference model and both Murphi
  models follow.
- **Hand-off views** ([runs/handoff.rst](runs/handoff.rst)). GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF and SDC for `func` and `shift` are
  built by `make handoff` and read against the routed block by
  `make handoff-check`; the routed netlist is proved equal to the RTL by
  `make equivalence-final`. The integration notes give the clock insertion at
  each corner, the hold margin, the bump grid and the north-edge timing.
- **Verification.** The bench's 16 runs pass on the RTL and on both netlists
  with 100% of lines and branches covered, and every mutant of the sign-off's
  draw is caught (30 of 30, and 20 of 20 in control logic). The seed regression outside CI
  (`make seeds`, `make seeds-netlist`) passed on 300 further seeds on the RTL
  and 20 on a routed netlist ([runs/seed_regression.rst](runs/seed_regression.rst)).

Open and weak points:

- The Liberty views ask 9 to 33 ps more setup and hold at the inputs than the
  routed block needs. That is on the safe side, and its cause has not been
  traced.
- The ECO adds about 1,400 hold buffers on the routed database, because the
  tree step's repair on placement estimates reads hold about 12 ps better than
  the extraction.
- The static drop was analysed only at the signed-off bump grid.
- The bench infers the serialization order from the outputs. 320 further
  seeds passed, which narrows but does not rule out a false failure on others.
- Two ACK_DIRTY to one entry are left undefined and untested.
- The pipeline Murphi model still gives the home port to entries first, lowest
  first, as before the third review, and no model checks the bound on the
  home-port waits; the bench's `slow_home` run measures them.
- The SRAM macro has only a typical timing view, so every path into or out of
  it is an estimate, derated by 10%.
- The model check runs at two or three clusters and three or four lines (see
  [doc/model_check.rst](doc/model_check.rst)).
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
| `make handoff-check` | reads the views against the routed block (abstract, port timing by corner, SDC on its own) |
| `make equivalence-final` | the equivalence step on the routed netlist against the RTL |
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
