include = "signoff/sf_slice.common.toml"
design = "build/eco/src/design.json"

# ECO: release 1.1 on the 1.0 routed database
[files]
synth = "build/eco/synth/sf_slice.v"
def = "build/eco/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/eco/orfs/results/asap7/sf_slice/base/6_final.gds"

# FROZEN
# The ECO keeps the abstract, the clock tree and every start cell in place.
# The two registers that the patch adds are new sinks of a leaf clock net, and
# the listed gates are the old logic of the changed registers that the ECO
# removes, as its "ECO swept" lines print them.
[frozen]
start = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_rsp.second_dirty_q*",
  "_29847_", "_29848_", "_29849_", "_29850_", "_29851_", "_29852_", "_29853_", "_29854_", "_29855_",
  "_29856_", "_29857_", "_29858_", "_29859_", "_29860_", "_29861_", "_29862_", "_29863_", "_29864_",
  "_29865_", "_29866_", "_29867_", "_29868_", "_29869_", "_29870_", "_29871_", "_29872_", "_29873_",
  "_29874_", "_29875_", "_29876_", "_29877_", "_29878_", "_29879_", "_29880_", "_29881_", "_29882_",
  "_29883_", "_29884_", "_29885_", "_29886_", "_29887_", "_29888_", "_29889_", "_29890_", "_29891_",
  "_29892_", "_29893_", "_29894_", "_29895_", "_29896_", "_29897_", "_29898_", "_29899_", "_29900_",
  "_29901_", "_29902_", "_29903_", "_29904_", "_29905_", "_29906_", "_29907_", "_30048_", "_30049_",
  "_30050_", "_30051_", "_30053_", "_30056_", "_30080_", "_30081_", "_30082_", "_30083_", "_30084_",
  "_30085_", "_30086_", "_30087_", "_30088_", "_30089_", "_30090_", "_30091_", "_30092_", "_30093_",
  "_30172_", "_30173_", "_30174_", "_45569_", "hold4248", "hold4249", "hold4250", "hold4259",
  "hold4289", "hold4290", "hold4291", "hold4292", "hold4293", "hold4294", "hold4305", "hold4306",
  "hold4307", "rebuffer1921", "rebuffer1922", "rebuffer2947", "rebuffer2948", "rebuffer3623",
  "rebuffer3624"
]
reason = "the patch adds the second dirty acknowledgement registers, and its cones replace these gates"

# ECO TARGETS
# From the patch's cones before the ECO ran (make eco-cones): 459 cells (457
# gates, 2 registers), at most 109 cells of the old cones that feed nothing
# else, and 835 nets that gain or lose a pin.

[[goal]]
figure = "cells_added"
max = 918  # twice the patch's own cells

[[goal]]
figure = "cells_removed"
max = 109  # the old cones' cells that only the changed registers read

[[goal]]
figure = "cells_moved"
max = 0  # unchanged cells stay locked

[[goal]]
figure = "nets_rerouted"
max = 1670  # twice the nets with new pins, for neighbours that the router moves
