# sf_slice: snoop-filter ordering point, one address slice

`sf_slice` is one of the 32 address slices of a two-socket server processor's
snoop filter and its ordering point. It takes coherent requests from four mesh
stops, serializes one per core cycle, looks the line up in an inclusive
directory of 1,024 sets by 4 ways over 16 two-core clusters, and sends snoops,
back-invalidates and home-agent requests in serialization order. It is built in
ASAP7 at 800 MHz with eight 256x128 SRAM macros, two per directory bank.

![Routed layout of release 1.3, from route_8, with the 28 spare clusters outlined in white](runs/sf_slice_route_1_3.png)

## Targets and results

**Release 1.3** puts spare cells into the base layers, with the same function,
pins, outline, macros and limits as release 1.2, so that a fix found after
the base layers are fixed can be made in metal alone. 654 spare cells stand in
28 clusters on a diamond lattice over the logic band and the central gap:
inverters, NAND2, NOR2, AO22, OA22, XOR2, a buffer, delay cells, scan
flip-flops on `clk` (and on `axi_clk` in five clusters) and tie cells. The
mix comes from three sketched fixes and the lattice from the reach target
(*Snoop-filter slice: specification*, spare cells;
[runs/spares.rst](runs/spares.rst)). The testbench's `cases` run now judges
the macro writes at the ports, so the mutant that sign-off's draw kept at
release 1.2 is caught there.

Releases are named by commit, since tags do not reach the landed repository.
Release 1.3 is commit `5037845`, release 1.2 is `16ba25f`, release 1.1 is
`c90e74d` and release 1.0 is `6fe49b8`. The figures below are from 1.3's
release run, release_5: `make signoff SIGNOFF_ARGS=--release` in a clean clone
of `5037845`, after the `--record` run route_8
([runs/release.rst](runs/release.rst)). Later commits change only documents
and records. Releases 1.2 and 1.0 are rebuilt from their commits with
`make signoff SIGNOFF_ARGS=--release` in a clean clone. In a clean clone of
`c90e74d` the same command rebuilds 1.0, applies the ECO and signs both off,
and `make eco-handoff` writes release 1.1's views
([runs/eco.rst](runs/eco.rst)).

| release 1.3 target (set before the first run) | target | 1.2 | 1.3 |
|---|---|---|---|
| reach: every logic cell of the band and the gap to a spare of each combinational kind | at most 25 um | no spares | 20.2 to 21.9 um |
| reach: every logic cell of the band and the gap to a spare flip-flop of its clock | at most 40 um | no spares | 21.0 um (`clk`), 20.0 um (`axi_clk`) |
| spares' share of the cell area | 1% to 3% | 0 | 1.35% (74.7 um2) |
| spare inputs tied in their cluster, outputs unused | every spare | none | 654 spares, 0 faults |
| power on the workload at TT, 3.5 mW per macro included | at most 46.0 mW | 45.64 mW | 45.76 mW (spares 0.06) |
| cell area | at most 5,650 um2 | 5,447.7 um2 | 5,511.5 um2 |
| hold cells, all and on scan shift paths | at most 2,400 and 800 | 573 and 5 | 432 and 16 |
| bench figures | as 1.2's | 913 and 533 per 1,000 cycles, 7 cycles, waits 32, 271, 266, 451 | the same |
| macros' clock at SS | about 80 ps before the registers' mean | 72 to 85 ps before it | 69 to 96 ps before it (bank 3 at 96) |
| clock insertion at SS for the north budget | under 270 ps | 244 ps worst | 250 ps worst |
| abstract | byte for byte release 1.1's | equal | equal |
| every locked limit | met | met | met (SIGNOFF PASS) |

The block's targets. Timing that touches the SRAM macros rests on their
typical-only view and is an estimate, and so are power and drop.

| target (the specification's) | limit | 1.2 | 1.3 |
|---|---|---|---|
| function: bench on RTL, synthesized and routed netlists | every run passes | pass, 16 runs; 20 further seeds on the routed netlist | pass, 16 runs; 20 further seeds on the routed netlist |
| request accepted to snoop issued, uncontended | at most 8 cycles | 7 cycles | 7 cycles |
| sustained rate, 5,120-line workload, 32 entries | at least 750 requests per 1,000 cycles | 913 (17% of requests evict) | 913 |
| rate at 8,192 lines (eviction-bound, reported) | none | 533 (40% evict) | 533 |
| home port under a slow home agent (one transfer in four cycles) | 9 transfers for a queued request, 81 for an entry | longest waits 32 cycles (queued), 271 (tracker entry), 266 (eviction entry) | the same |
| core clock 800 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack at least 0 | +77.8 ps | +71.7 ps |
| shift mode, 100 MHz | setup and hold at least 0 | +4,421 ps setup | +4,401 ps setup, hold as above |
| hold, 8 ps uncertainty, SS, TT and FF | at least 0 | +3.8 ps (FF), +10.1 (TT), +21.9 (SS) | +1.6 ps (FF, at an input), +9.2 (TT), +14.2 (SS) |
| port budgets (ord 815 ps at the pin, req/rsp 560, home 500, AXI 1,000 of 2,500) | met | met in every mode and corner | met in every mode and corner |
| outline | frozen at 220.266 x 137.666 um (30,322 to 30,325 um2) | unchanged | unchanged |
| layers | M1 to M7 signals, M8 and M9 power only | met | met |
| SLVT share | at most 25% of cells | 4.2% placed, 3.3% routed | 4.1% placed, 3.3% routed (`vt-check`) |
| static IR drop, 3.5 mW per macro | at most 3% per rail | 1.63% worst rail | 1.60% worst rail (VDD), 1.26% VSS |
| 256x256 macro | none in netlist or DEF | none | none |
| size | about 27,000 cells planned after trial synthesis (54,000 ceiling; 48,000 was the first estimate) | 27,011 synthesized; 30,777 placed | 27,011 synthesized; 31,250 placed |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same |

## Status

- **Release 1.3, signed off.** `make signoff SIGNOFF_ARGS=--release` in a
  clean clone of `5037845` gave `SIGNOFF PASS sf_slice: 29 passed` with
  nothing open, every locked limit and the release goals met, and every
  figure equal to route_8's record, in 33 minutes. Its routed DEF is byte for
  byte route_8's. The own checks pass on the release layout: scan shift
  through all 16 chains with the spare flip-flops in them, the four-state
  reset check (on the RTL, which has no spares), the SLVT share, the clock
  insertion, the hold cells by class, the spare cells' reach, share and ties,
  the power by group, the abstract against 1.1's and the record. `make
  handoff-check` reads the views, `make equivalence-final` proves the routed
  netlist equal to the RTL, the seed regression passed 20 runs on the routed
  netlist, and sign-off's structure, equivalence and LVS checks took the
  spares without an entry.
- **Spare cells.** The clusters are made after global placement by
  `flow/scripts/spares.tcl`, found by query from the floorplan's blockages
  and regions, and legalized with the rest. The gates and ties are
  `dont_touch`; the flip-flops hang on their clock's tree and sit in the scan
  chains. `make spare-check` judges them on the final DEF, and the floorplan
  check holds their lattice, kinds and count in CI.
- **Testbench.** The directed cases of the macro writes moved from the
  separate macro bench into the testbench's `cases` run. 17 of the 20 hand
  mutants fail the testbench alone, and the pin monitor catches the other 3,
  which change only the macros' clocks (`make hand-mutants`, in CI).
  Sign-off's mutant draw at the release caught 30 of 30 and 19 of 20, with
  release 1.2's survivor 27 now caught by the `cases` run.
- **Releases 1.2, 1.1 and 1.0** stay signed off at their commits
  ([runs/release.rst](runs/release.rst)).

Open and weak points:

- The macros are clocked 69 to 96 ps before the registers' mean at SS, a
  spread of 27 ps against the specification's 20 ps. Bank 3's branch took no
  buffer at the tree, and its routed clock arrives 24 to 28 ps earlier than
  the tree's estimate, against 12 to 14 ps elsewhere, as in release 1.2.
- Hold at FF is +1.6 ps (1.2: +3.8 ps), at a request data input, on a
  margin that rests on measurements of release 1.0's layout and a modelled
  chip clock. Internal ends keep 4.3 ps (scan shift) and more. The inputs
  keep 1.9 ps (`req*_data`) to 38 ps, and lose 10% of the chip's unshared
  insertion in flat timing, which the neighbours must cover.
- 221 logic cells in the macros' channels and 22 in the strips under the
  band, the macros' pin drivers and read data, lie outside the spares' reach
  by design, up to 84 um from a spare.
- Later legalization moved the spare flip-flops of three clusters up to
  13 um from their gates. No metal-only fix has been tried on the spares.
- The sketched saturating `PROTO_ERR` fix holds the count only once it
  reaches all ones; a count that passes all ones in one cycle would still
  wrap.
- The three hand mutants that change only the macros' clocks are caught only
  by the pin monitor, which sign-off does not run. The ports can't place a
  second error beside one left in a word, so the testbench sees an unwritten
  corrected way as the error counted again.
- Sign-off's `control` draw keeps survivor 104, which holds `legal` at 1 in
  stage S's eviction decode. Every use of that decode for an illegal opcode is
  gated by `legal` again, so by reading it changes no output, but no proof of
  that was finished, and no test can catch it.
- Sign-off's rtl check rests 272 of 25,050 compare points (the stage S
  corrected-way registers) on random simulation; the project's own
  equivalence step proves the routed netlist.
- Most of 1.2's power saving is the macro view's charge for a clock edge with
  `ce_in` low; a macro whose deselected clock costs less would gain less.
- Capture and stuck-at coverage are not checked; the scan check only shifts.
- An ACK_DIRTY with an empty cluster mask is not defined, and `PROTO_ERR`'s
  saturation is not exercised by the bench.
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
pin monitor under every testbench run, the hand mutants, the flow through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout and the floorplan
and scan check, and ends with a line counting the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds the block from synthesis to GDS, writes its hand-off views, runs the project's own checks and the whole sign-off, and compares the figures with the record |
| `make macro-bench` | the pin monitor at every macro's pins under every testbench run |
| `make hand-mutants` | the 20 hand mutants, each of which the testbench alone or, for the macros' clocks, the pin monitor must catch |
| `make spare-check` | the spare cells' reach, share and ties on the final DEF (with a `-faults` target) |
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
