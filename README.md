# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout of release 1.1, from release_eco_1](runs/sf_slice_eco_route.png)

## Targets and results

**Main is on its way to release 1.2**, a power and area recovery of the same
function, pins, outline and macros. Its RTL master now carries release 1.1's
change (the second dirty acknowledgement) in `rtl/` and `tb/`; the figures and
status below are still those of release 1.1 until 1.2's release run.

**Release 1.1** is a functional ECO on the routed database of release 1.0: a
second dirty acknowledgement (ACK_DIRTY) to one entry is counted in
`PROTO_ERR` and logged in `PROTO_ERR_INFO` as kind 3. It is rebuilt from its
commit: in a clean clone of `c90e74d`, `make signoff SIGNOFF_ARGS=--release`
rebuilds 1.0, applies the ECO and signs both off, and `make eco-handoff`
writes the views that were handed off ([runs/eco.rst](runs/eco.rst)). Later
commits no longer hold the ECO's patches, stage or configuration.

Releases are named by commit, since tags do not reach the landed repository.
Release 1.1 is commit `c90e74d`, and release 1.0 is commit `6fe49b8`.
The figures below are from release 1.1's release run:
`make signoff SIGNOFF_ARGS=--release` in a clean clone of `c90e74d`, which
rebuilt release 1.0 from RTL to GDS with every recorded figure equal, applied
the ECO to it, ran the project's own checks on both and gave **SIGNOFF PASS**
for both configurations with nothing open, in 56 minutes
([runs/release.rst](runs/release.rst)).

| ECO figure | target (written before the ECO ran) | result |
|---|---|---|
| cells added | at most 918 (twice the patch's 459) | 472 |
| cells removed | at most 109 (the old cones' own cells) | 104 |
| cells moved | 0 (unchanged cells locked) | 0 |
| nets rerouted | at most 1,670 (twice the nets with new pins) | 1,023 |
| frozen pins, pin order, outline, clock tree, placement | unchanged but for the listed sinks and swept gates | pass |
| ECO netlist against the patched RTL | proved | equiv, rtl and `make eco-equivalence` pass |

The block's targets, for 1.0 and the ECO. Timing that touches the SRAM macros
rests on their typical-only view and is an estimate.

| target (the specification's) | limit | 1.0 | 1.1 (ECO) |
|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs; 300 further random seeds on the RTL and 20 on the routed netlist | pass, 16 runs, with the new cases |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 (17% of requests evict, 23% of victims dirty) | 913 |
| rate at 8,192 lines (eviction-bound, reported) | none | 533 (40% evict) | 533 |
| home port under a slow home agent (one transfer in four cycles) | 9 transfers for a queued request, 81 for an entry | longest waits 32 cycles (queued), 271 (tracker entry), 266 (eviction entry) | the same |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +59.1 ps | +59.1 ps |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +10.8 ps (FF), kept for flat timing in the chip | +11.8 ps (FF) |
| shift mode, 100 MHz | setup and hold at least 0 | +4,410 ps setup, hold as above | +4,410 ps |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner | met |
| clock insertion at SS for the north budget | under 270 ps | 245 ps worst, 229 ps mean | 246 ps worst, 230 ps mean |
| macro clock | 80 ps before the registers' mean at SS | 67 to 92 ps before it | 67 to 92 ps |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | 220.266 x 137.666 um, 30,323 um2 | unchanged |
| layers | M1 to M7 signals, M8 and M9 power only | met | met |
| SLVT share | at most 25% of cells | 3.0% placed, 4.3% routed (`vt-check`) | 4.2% |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 1.99% VDD, 1.38% VSS | 1.99% worst rail |
| 256x256 macro | none in netlist or DEF | none; the platform copy has no such view | none |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 26,799 synthesized at `TRACKER_ENTRIES` 32 | 27,058 for the patched RTL; 36,975 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 1.1, signed off.** Both configurations gave SIGNOFF PASS with
  `--release` at `c90e74d` (release_2 and release_eco_1): the rebuilt 1.0
  block with every recorded figure equal (`checks/record_equal.py`), and the
  ECO with its frozen table, its targets and every limit of 1.0 (timing in
  `func` and `shift` at SS, TT and FF with about 12 ps of hold left at FF,
  outline, drop, SLVT share, DRC, LVS and routing). The own checks (scan shift
  through all 16 chains, four-state reset check, SLVT share, clock insertion)
  pass on both databases, and CI passed on the same commit.
- **ECO.** The changed registers' fan-in cones come from the patched RTL's
  netlist and end at registers, ports and 1.0 nets of the same structure. The
  old logic is swept, the new cells are placed with every other cell locked
  and routed incrementally, and setup and hold are repaired at both corners.
  The ECO's sign-off configuration includes the same locked limits and holds
  pins, pin order, outline, clock tree and placement to the 1.0 database, with
  the two new registers and the 104 swept gates listed. Its scan, reset, SLVT
  and clock checks pass on its database, and its abstract equals 1.0's.
- **Second dirty acknowledgement.** The interface specification defines every
  form (several clusters in one response, later responses, both channels in
  one cycle, tracker and eviction entries) with the cluster that the
  write-back names. The bench's `cases` run checks each form, and the new
  cases fail on the 1.0 RTL. Ten hand mutants of the new logic are all caught
  (`make eco-mutants` in 1.1; on `rtl/` now `make hand-mutants`, also in CI).
- **Release 1.0 review.** Releases are named by commit. The hand-off record
  quotes the project's own verdict lines. The Liberty views' extra 9 to 33 ps
  of input setup and hold is the block's own 5% derate, which the views keep
  in their checks; read with the chip's derate they agree with the block
  within 0.1 ps, and `make handoff-check` now fails beyond 2 ps. The pipeline
  Murphi model follows the RTL's home-port alternation and round robin.
- **Release 1.0** ([runs/release.rst](runs/release.rst)) stays signed off:
  closure, the third review's fixes, the hand-off views and the seed
  regression are recorded in `runs/`.

Open and weak points:

- Capture and stuck-at coverage are not checked for the block, the ECO's two
  new scan flip-flops and their cones included; the scan check only shifts.
- The ECO's `frozen` table lists the 104 swept gates by name, as the ECO
  stage prints them, so a change to the cones needs that list written again.
- The new logic's worst setup path at SS runs from `u_rsp.second_dirty_q`
  across the die into the count, at +71.5 ps, only 6 ps above 1.0's worst
  register path (+65.1 ps).
- An ACK_DIRTY with an empty cluster mask is not defined, and `PROTO_ERR`'s
  saturation is not exercised by the bench.
- The 1.0 flow's ECO adds about 1,400 hold buffers on the routed database,
  because the tree step's repair on placement estimates reads hold about 12 ps
  better than the extraction.
- The static drop was analysed only at the signed-off bump grid.
- The bench infers the serialization order from the outputs. 320 further
  seeds passed on 1.0, which narrows but does not rule out a false failure on
  others.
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

It runs the sign-off command's lock, design, bench and mutant checks, the hand
mutants, the flow through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout and the floorplan
and scan check, and ends with a line counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds the block from synthesis to GDS, writes its hand-off views, runs the project's own checks and the whole sign-off, and compares the figures with the record |
| `make hand-mutants` | the ten hand mutants of the second dirty acknowledgement, each of which the bench must catch |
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
