# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout of release 1.2, from route_7](runs/sf_slice_route_1_2.png)

## Targets and results

**Release 1.2** is a power and area recovery with the same function, pins,
outline, macros and limits as release 1.1. Each directory macro's clock now
runs only in the cycles in which that macro is read, written or initialized,
and a write goes only to the macros whose ways change. The scan chains are
stitched again in clock order once the tree stands, hold is padded only where
it misses and, on the routed database, to a measured margin of 4 ps, and the
hold cells are the kit's delay cells
([runs/power.rst](runs/power.rst), [runs/hold.rst](runs/hold.rst)).

Releases are named by commit, since tags do not reach the landed repository.
Release 1.2 is commit `16ba25f`, release 1.1 is commit `c90e74d` and release
1.0 is commit `6fe49b8`. The figures below are from 1.2's release run,
release_4: `make signoff SIGNOFF_ARGS=--release` in a clean clone of
`16ba25f`, after the `--record` run route_7
([runs/release.rst](runs/release.rst)). Later commits change only tests,
records and this README. Release 1.1 is rebuilt from its
commit: in a clean clone of `c90e74d`, `make signoff SIGNOFF_ARGS=--release`
rebuilds 1.0, applies the ECO and signs both off, and `make eco-handoff`
writes its views ([runs/eco.rst](runs/eco.rst)). The RTL master carries 1.1's
change in `rtl/` and `tb/` since.

| release 1.2 target (set before the first run) | target | 1.1 | 1.2 |
|---|---|---|---|
| power on the workload at TT, 3.5 mW per macro included | at most 48.0 mW | 56.7 mW | 45.6 mW |
| cell area | at most 5,650 um2 | 5,975.7 um2 | 5,447.7 um2 |
| hold cells | at most 2,400 | 6,781 (1.0: 6,785) | 573 (46.7 um2) |
| hold cells on scan shift paths | at most 800 | 5,356 by the class count (1.0: 5,354, or 5,493 walking back from each `SI`) | 5 |
| bench figures | as 1.1's | 913 and 533 per 1,000 cycles, 7 cycles, waits 32, 271, 266, 451 | the same |
| macros' clock at SS | about 80 ps before the registers' mean | 67 to 92 ps before it | 72 to 85 ps before it |
| north insertion at SS | under 270 ps | 246 ps worst | 244 ps worst |
| every locked limit | met | met | met (SIGNOFF PASS) |

The block's targets. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate, and so are power and drop.

| target (the specification's) | limit | 1.1 | 1.2 |
|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs | pass, 16 runs; 20 further seeds on the routed netlist |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 (17% of requests evict) | 913 |
| rate at 8,192 lines (eviction-bound, reported) | none | 533 (40% evict) | 533 |
| home port under a slow home agent (one transfer in four cycles) | 9 transfers for a queued request, 81 for an entry | longest waits 32 cycles (queued), 271 (tracker entry), 266 (eviction entry) | the same |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +59.1 ps | +77.8 ps |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +11.8 ps (FF) | +3.8 ps (FF), +10.1 (TT), +21.9 (SS) |
| shift mode, 100 MHz | setup and hold at least 0 | +4,410 ps setup | +4,421 ps setup, hold as above |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met | met in every mode and corner |
| clock insertion at SS for the north budget | under 270 ps | 246 ps worst, 230 ps mean | 244 ps worst, 233 ps mean |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | 220.266 x 137.666 um | unchanged; abstract byte for byte 1.1's |
| layers | M1 to M7 signals, M8 and M9 power only | met | met |
| SLVT share | at most 25% of cells | 4.2% | 4.2% placed, 3.3% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 1.99% worst rail | 1.63% worst rail |
| 256x256 macro | none in netlist or DEF | none | none |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 27,058 synthesized; 36,975 placed | 27,011 synthesized; 30,777 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 1.2, signed off.** `make signoff SIGNOFF_ARGS=--release` in a clean
  clone of `16ba25f` gave `SIGNOFF PASS sf_slice: 29 passed` with nothing
  open, every locked limit and the release goals met, and every figure equal
  to route_7's record, in 30 minutes. Its routed DEF is byte for byte
  route_7's. The own checks pass on the release
  layout: scan shift through all 16 chains, the four-state reset check, the
  SLVT share, the clock insertion, the hold cells by class, the power by
  group, the abstract against 1.1's, and the record (`checks/record_equal.py`).
  `make handoff-check` reads the views, `make equivalence-final` proves the
  routed netlist equal to the RTL, and the seed regression passed 20 runs on
  the routed netlist.
- **Macro clock gates.** Each macro has its own gate behind `sf_clock_gate`
  and a clock buffer after it at the top of its channel, fed from a node near
  the root so that the macros stay about 80 ps before the registers' mean.
  The macros' clock pins fell from 17.2 to 6.6 mW; writing one macro where
  one changes saves about 1.7 mW of that. An armed error injection writes the
  macro of its way and is used up only there.
- **Hold.** The chains go from the latest clock to the earliest, so only 5
  shift paths need a cell. The margins are measured: sign-off's extraction
  reads hold up to 2.6 ps worse than the router's, and with CPPR the chip's
  clock moves an internal end by at most 0.6 ps, so the routed repair keeps
  4 ps. The earlier 4 to 6 ps for flat timing was an estimate and is
  withdrawn; the integration notes say what the chip must check.
- **Verification.** The locked testbench passes unchanged with the same
  figures. A macro bench in `tests/cases/bench` checks the macro writes at the
  ports and, with a monitor at every macro's pins, the clocks and writes under
  every testbench run. 20 hand mutants (the second dirty acknowledgement's ten
  and ten of the macro gates and writes) are all caught (`make hand-mutants`,
  in CI).
- **Releases 1.1 and 1.0** stay signed off at their commits
  ([runs/release.rst](runs/release.rst)).

Open and weak points:

- Hold at FF is +3.8 ps inside the block, on a margin that rests on
  measurements of release 1.0's layout and a modelled chip clock. Inputs keep
  3.9 ps (`s_axi_*`) to 35 ps, and lose 10% of the chip's unshared insertion
  in flat timing, which the neighbours must cover.
- The locked testbench does not catch three of the new hand mutants (a gate
  held open, both macros written, a write that opens both gates), which change
  only the macros' clocks and writes. The macro bench catches them at the
  pins, but it counts as an extra bench, which sign-off does not count at a
  release. The two injection mutants are caught by the locked testbench only
  in its `ecc` run.
- Sign-off's mutant draw at the release has two survivors within its bars
  (29 of 30 and 19 of 20 caught). Survivor 27 inverts the high macro's
  corrected-way term in stage W's macro writes; the macro bench catches it at
  the ports (hand mutant `corrected_high_inverted`), but an extra bench does
  not count at a release. Survivor 104 holds `legal` at 1 in stage S's
  eviction decode; every use of that decode for an illegal opcode is gated by
  `legal` again, so by reading it changes no output, but the sign-off's proof
  did not finish, and no test can catch it.
- Most of the power saving is the macro view's charge for a clock edge with
  `ce_in` low; a macro whose deselected clock costs less would gain less.
- Clock gates on the tracker entries' response state (0.83 mW) and on the
  stage registers were judged from the power table and not tried.
- The chains' jumps between leaves added about 5.8% of wire. 369 of 7,880 scan
  links still capture a few ps later than they launch, where two leaves'
  arrivals overlap.
- Capture and stuck-at coverage are not checked; the scan check only shifts.
- An ACK_DIRTY with an empty cluster mask is not defined, and `PROTO_ERR`'s
  saturation is not exercised by the bench.
- The static drop was analysed only at the signed-off bump grid.
- The bench infers the serialization order from the outputs. Further seeds
  passed on 1.0 and 1.2, which narrows but does not rule out a false failure
  on others.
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
macro bench, the hand mutants, the flow through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout and the floorplan
and scan check, and ends with a line counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds the block from synthesis to GDS, writes its hand-off views, runs the project's own checks and the whole sign-off, and compares the figures with the record |
| `make macro-bench` | the macro bench at the ports and at the macros' pins, and the pin monitor under every testbench run |
| `make hand-mutants` | the 20 hand mutants, each of which the testbench or the macro bench must catch |
| `make hold-cells`, `power-groups`, `abstract-check` | hold cells by class, power by group from the sign-off's output, and the abstract against release 1.1's (each with a `-faults` target) |
| `make route-picture` | the routed layout's picture |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode in `build/handoff/` |
| `make handoff-check` | reads the views against the routed block (abstract, port timing by corner with the block's derates, SDC on its own) |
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
