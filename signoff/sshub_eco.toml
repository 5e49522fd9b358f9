# Sign-off configuration of release 1.3: the over-current filter as an ECO
# on release 1.2's die
include = ["signoff/sshub.limits.toml", "signoff/sshub.common.toml", "signoff/sshub_eco.frozen.toml"]
design = "$eco/design.json"

# The ECO's folders, which make's ECO_DIR and ECO_FLOW set
[vars]
eco = "build/eco"
build = "build/eco/flow"

# The resynthesized patched RTL, and the ECO'd die
[files]
synth = "$build/1_synth.v"
odb = "$build/12_final.odb"
gds = "$build/sshub.gds"

# Goals of the ECO, bounded from the patch's own synthesis (the ECO page,
# Goals)
[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000
