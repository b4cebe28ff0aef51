# release 1.2.1: the metal-only change on release 1.2's layout
include = ["signoff/ceq.limits.toml", "signoff/ceq.common.toml"]
name = "ceq-eco"
design = "$eco/design.json"

[vars]
build = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# layers names the layers held unchanged, so it lists the grid's, which the router
# does not use; met1 to met4 and their vias change on the changed nets alone, which
# the comparison of the two GDS files holds to their region
[frozen]
start = "$build/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["via4", "met5"]
reason = "metal-only change on release 1.2's routed layout"

# the six conv_thr bits whose reset value turned hold their complement, between a spare
# inverter ahead of D and one behind Q, so they match no register of the patched RTL
# one to one; what they feed rests on the random runs
[[retimed]]
registers = ["u_command.conv_thr[2]", "u_command.conv_thr[3]", "u_command.conv_thr[5]", "u_command.conv_thr[6]",
  "u_command.conv_thr[8]", "u_command.conv_thr[9]"]
reason = "the metal-only change holds the complement of each of these bits, between two spare inverters"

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
