# Sign-off configuration of release 1.2's die
include = ["signoff/sshub.limits.toml", "signoff/sshub.common.toml"]
design = "design.json"

# The flow's build folder, which make's BUILD sets
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/12_final.odb"
gds = "$build/sshub.gds"
