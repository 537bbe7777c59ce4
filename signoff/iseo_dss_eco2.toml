include = ["signoff/iseo_dss_eco2.limits.toml", "signoff/iseo_dss.common.toml"]
design = "build/eco1/src/design.json"

# release 1.1's flow folder and release 1.2's, as make passes them
[vars]
eco1 = "build/eco1/flow"
eco2 = "build/eco2/flow"

# no change of function, so equiv proves release 1.2's netlist against release 1.1's synthesis
[files]
synth = "$eco1/1_synth.v"
odb = "$eco2/6_final.odb"
gds = "$eco2/6_final.gds"

# release 1.1's final database as make rebuilds it
[frozen]
start = "$eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["spare_*_flop_*"]
reason = "the spare flops are registers that release 1.1 lacks; their data inputs are tied and their outputs drive nothing"

# spare flops join existing chains in the ECO stage, ahead of their nearest chain flop, so the
# chains change and no port is added
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_*", "scan_apb_*"]
stage = "layout"
reason = "release 1.2's spare flops join existing chains in the ECO stage"

# the committed digest of the placed cells and GDS layers, against the one of this build
[[rebuilt]]
committed = "views/iseo_dss_eco2.digest"
built = "$eco2/layout_digest.txt"

# own targets on the frozen figures; no start cell moves, changes size or is removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# placeholders until the ECO plan sets the spare count with scan-link hold buffers and the
# ceiling of rerouted nets
[[goal]]
figure = "cells_added"
min = 540
max = 594

[[goal]]
figure = "nets_rerouted"
max = 1000
