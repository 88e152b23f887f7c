include = ["signoff/vdec_top.limits.toml", "signoff/vdec_top.common.toml"]
name = "vdec_top-$rev"
design = "design.json"
# The flat top holds about 200,000 cells, so every tool gets three times its usual time.
patience = 3

[vars]
rev = "base"

[files]
synth = "build/vdec_top/synth/synth.v"
odb = "build/vdec_top/$rev/final.odb"
gds = "build/vdec_top/$rev/final.gds"
