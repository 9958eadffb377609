===============
Seed regression
===============

CI runs each random test of the bench on one seed: ``random`` on seed 1, with
mixed traffic from all four ports over 64 sets, and ``random_pressure`` on
seed 2, with each port in sets of its own and stalls on the home port and the
ordered network. After the third review we ran both on further seeds, outside
CI, on the RTL before and after its home-port and core-reset changes and on a
routed netlist.

The bench now keeps the rule that every request of one cluster enters through
one port. Each random run draws from its seed which four clusters use each
port, so every seed also tries another mapping, and a request that breaks the
rule fails the run at acceptance (``+fault_port`` sends one such request and
fails).

How it runs
===========

``make -j4 seeds`` runs seeds 101 to 150 of both tests on the RTL, four runs
at a time, and ``make -j4 seeds-netlist`` runs seeds 101 to 110 of both on the
routed netlist, with cell models made from the platform's Liberty and the
clock gate's model from ``tb/cells``. Both build in ``SIM_DIR`` (here
``build/tb_review/tb``), print one line per run and a summary line, and fail
when any run fails. ``SEED_FIRST``, ``SEED_COUNT``, ``NETLIST_SEED_COUNT`` and
``SEED_PLUSARGS`` select other runs. The simulator commands are in
``tools/sim.mk``.

Results
=======

===================================  ============  ==========  ======  ======  ==========
design                               bench         seeds       runs    passed  wall time
===================================  ============  ==========  ======  ======  ==========
RTL ``c0c5cea``, before the review   ``f08d20b``   101 to 150  100     100     2 min 9 s
RTL ``9d87e40``, after it            ``c9d7cb7``   101 to 150  100     100     3 min 3 s
routed netlist, flow of ``e94dc4b``  ``c9d7cb7``   101 to 110  20      20      5 min 17 s
RTL ``9d87e40``                      ``9b11e17``   101 to 150  100     100     13 s
RTL ``9d87e40``                      ``9b11e17``   151 to 250  200     200     25 s
routed netlist, flow of ``e94dc4b``  ``78c9367``   101 to 110  20      20      5 min 31 s
routed netlist of route_6            ``78c9367``   101 to 110  20      20      5 min 0 s
release 1.4's routed netlist         patched       101 to 110  20      20      12 min 0 s
release 2.0's routed netlist, 1 GHz  ``e5934ae``   101 to 110  20      20      7 min 32 s
RTL ``282f92c``, 800 MHz             ``f27738c``   101 to 150  100     100     3 min 3 s
compact routed netlist, 800 MHz      ``f27738c``   101 to 110  20      20
RTL ``282f92c``, 1 GHz               ``f27738c``   101 to 150  100     100     3 min 6 s
compact routed netlist, 1 GHz        ``f27738c``   101 to 110  20      20
RTL ``f86a160``, 800 MHz             ``910a21e``   101 to 150  100     100
release 3.2's netlist, 800 MHz       ``910a21e``   101 to 110  20      20
compact netlist of 3.2, 800 MHz      ``910a21e``   101 to 110  20      20
RTL ``f86a160``, 1 GHz               ``910a21e``   101 to 150  100     100
release 3.2's netlist, 1 GHz         ``910a21e``   101 to 110  20      20
compact netlist of 3.2, 1 GHz        ``910a21e``   101 to 110  20      20      3 min 28 s
===================================  ============  ==========  ======  ======  ==========

The netlist of the ``e94dc4b`` rows is a layout of the same RTL and flow
settings made in a working tree, not a signed-off one. The route_6 row runs the
routed netlist of route_6, the whole sign-off of ``1a7abe7``. The last row runs
the routed netlist of release 1.4's fix (metal_2, whose DEF the release run
rebuilt byte for byte) with the patched bench of ``e9082b9``
(``SEED_DESIGN=build/eco/src/design.json``), at two threads beside other runs,
so its build took 12 minutes. The release 2.0 row runs the routed netlist of
speed_2, which route_9 signed off, with the bench of release 2.0 at the 1 GHz
grade's period (``SIM_PERIOD_NS=1.0``), at four jobs beside a sign-off run.
The compact rows run the compact tile's routed netlist of release_8, whose
sha256 ``tests/cases/layout_hashes`` keeps, with the bench of release 3.1 at
each grade's period (``make -j4 seeds seeds-netlist
SEED_NETLIST=build/compact/orfs/results/asap7/sf_slice/base/6_final.v``, and
``SIM_PERIOD_NS=1.0`` for 1 GHz), each grade's RTL and netlist runs in one
call, whose time the RTL row gives. The same runs with release 3.0's bench had
passed as well (100 and 20 at each grade).
The release 3.2 rows run ports_11's routed netlists of both tiles, which the
release run rebuilt byte for byte, with release 3.2's bench (``make -j4 seeds
seeds-netlist``, and ``SEED_NETLIST`` and ``SIM_DIR`` for the compact tile),
four jobs beside the release run. The RTL and release 2.0's tile's netlist
took 3 min 19 s together at 1 GHz; the 800 MHz times were not kept.

The wall times on the netlist and the first two on the RTL include building the bench, which takes about 2
minutes for the RTL and 5 minutes for the netlist. A run itself takes 0.2 to
0.5 s on the RTL and 0.5 to 1.0 s on the netlist. The summary lines read::

    SEEDS rtl: 100 runs, 100 passed, 0 failed
    SEEDS netlist: 20 runs, 20 passed, 0 failed
    SEEDS rtl: 200 runs, 200 passed, 0 failed
    SEEDS netlist: 20 runs, 20 passed, 0 failed

No random run failed. The first row is the design as the review found it, with
the bench that follows the port rule but still expects the home port's old
fixed priority. The later rows have the bench that checks the alternating home
port, the round robin among entries and the bounds of 9 and 81 transfers in
every run. The last three rows are the bench after the fix below, which changes
every run's stimulus. The random runs are the same at ``9b11e17`` and
``78c9367``, which changed only directed runs.

One failure came from the bench's own runs in the four-state simulator, where
``review`` failed and the two-state simulator passed::

    BENCH FAIL cycle 19453: home read of line 01696c0005f9 while its latest data
    is not in memory (memory 0, latest 71, cluster 1 copy 71)

The random traffic of the woken-port case runs over every set, and it left line
1 of set 505 modified in cluster 1. The way-mask case that follows then had
cluster 1 read that line, which a cache holding it modified never does, so the
refill found memory stale. It is a fault of the bench: that traffic now stays in
sets 0 to 255. The two simulators saw different traffic because the AXI master,
the directed tests and the cycle step drew from one generator at the same clock
edges, in an order that each simulator chooses. Each now has its own generator,
and both simulators pass all twelve runs.

To see the target fail, we ran two seeds of each test with
``SEED_PLUSARGS=+fault_port``. All four runs failed at the port check and
``make`` stopped with an error.

The netlist was the one in the build folder at the time, routed from the flow's
inputs at ``e94dc4b`` and not yet signed off. On it we also ran ``resets``,
``slow_home``, ``cases`` and ``review`` of ``78c9367``, which pass.

Not checked
===========

- The netlist runs start every flip-flop at 0, where the sign-off's gate
  simulation also starts from random values and from all ones.
- The four-state simulator is not part of the regression.
- Seeds beyond 250 on the RTL and beyond 110 on the netlist.
- The two simulators still see slightly different traffic, because a directed
  test that changes a setting runs at the same clock edge as the cycle step.
