include = ["signoff/wcd.limits.toml", "signoff/wcd_common.toml"]
name = "wcd_eco"
design = "eco/design.json"

# The changed RTL, bench and model are the patches of eco/ applied to a copy
# (make eco-src), synthesized again for the comparison with the layout
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/wcd/7_change.def"
gds = "build/wcd/7_change.gds"

# A metal-only change on the finished layout of the frozen RTL
[frozen]
start = "build/wcd/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "HEADER_LOST is made in the metal layers alone, on the spare cells of the finished layout (6_eco)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change's own nets and the neighbours that the router moves: 218 by
# the change stage on release 1.7, about 292 at sign-off's count (1.34 times
# the stage's on release 1.6), and 1.7 times that for the router's spread
# between trials (plan, Spare cells)
[[goal]]
figure = "nets_rerouted"
max = 500

# the change's own bench run
[[extra_bench]]
top = "wcd_tb"
files = ["build/eco/src/tb/wcd_tb.sv"]
plusargs = ["+test=header_lost"]

# the snapshot bit of HEADER_LOST: held beside the status word in the core and
# copied with it to pclk
[[crossing]]
scheme = "qualified"
modes = ["func", "capture"]
from = ["spare_g24_dfrtp_0"]
reason = "the held bit of HEADER_LOST (u_cdc.header_lost_held), loaded with the held status word and copied by the register file only after its synchronized request, like the word"
