include = "signoff/gulbene_tm.common.toml"
design = "build/gulbene_tm_eco/src/design.json"
patience = 3

# The second revision: the changed RTL and bench are a patched copy of the sources, and the layout is the ECO
# on the routed base.
[files]
synth = "build/gulbene_tm_eco/synth/gulbene_tm.v"
def = "build/gulbene_tm_eco/final/gulbene_tm.def"
gds = "build/gulbene_tm_eco/final/gulbene_tm.gds"

# FROZEN

# Pins, the outline, the clock tree, every placed cell and macro of the base and the power grid on met5 stay as
# the base has them. The grid's met4 straps and met1 rails share their layers with signals, so the grid check
# and LVS cover them.
[frozen]
start = "build/gulbene_tm/final/gulbene_tm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "the change order allows logic cells and signal wires on met1 to met4 only"

# GOALS

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
