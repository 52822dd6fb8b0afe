include = "signoff/gulbene_tm.common.toml"
design = "build/gulbene_tm_rev3/src/design.json"
patience = 3

# The third revision: the second revision's sources with the interval clamp, and a metal-only change on the
# second revision's routed layout.
[files]
synth = "build/gulbene_tm_rev3/synth/gulbene_tm.v"
def = "build/gulbene_tm_rev3/final/gulbene_tm.def"
gds = "build/gulbene_tm_rev3/final/gulbene_tm.gds"

# FROZEN

# Every cell of the second revision, spares, fill and ties among them, keeps its master and place, so the
# change lies on met1 to met4 and their vias. The grid on met5 stays as the base has it.
[frozen]
start = "build/gulbene_tm_eco/final/gulbene_tm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met5", "via4"]
reason = "a late fix after the base layers are fixed is made in metal on spare cells"

# GOALS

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

# The patch's sixteen input nets, the old data net of bit 0, its seven own nets and the two tie nets it takes pins
# from are 26. The router also moves aside some wires of nets nearby: a trial changed 38 nets in all.
[[goal]]
figure = "nets_rerouted"
max = 50
