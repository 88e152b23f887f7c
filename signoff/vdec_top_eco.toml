include = ["signoff/vdec_top.limits.toml", "signoff/vdec_top.common.toml"]
name = "vdec_top_eco-$rev"
design = "build/eco/design.json"
# The flat top holds about 200,000 cells, so every tool gets three times its usual time.
patience = 3

[vars]
rev = "base"

# The patched sources' netlist, and the ECO's own folder
[files]
synth = "build/vdec_top/synth-eco/synth.v"
odb = "build/vdec_top/$rev-eco/final.odb"
gds = "build/vdec_top/$rev-eco/final.gds"

# Release 1.3's routed top, as the ECO started from it
# The new flops keep the names that synthesis of the patched RTL gives them (u_regs.error_mask[0]$_SDFF_PN1_
# to [3]), and the pattern leaves out the brackets, which would read as a character class.
[frozen]
start = "build/vdec_top/$rev-eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.error_mask*"]
reason = "the error mask ECO adds the ERROR_MASK register's four flops on a free leaf of the register block's clock; its gates, named eco_mask_*, move no start cell and join no tree"

# ECO targets
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
