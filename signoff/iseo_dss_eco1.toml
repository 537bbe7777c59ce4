include = ["signoff/iseo_dss_eco1.limits.toml", "signoff/iseo_dss.common.toml"]
design = "build/eco1/src/design.json"

# release 1.0's flow folder and the ECO's, as make passes them
[vars]
flow = "build/flow"
eco = "build/eco1/flow"

# equiv proves the ECO'd netlist against the patched copy's synthesis
[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# release 1.0's final database as make rebuilds it
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# placeholder: the ECO plan names each exception and its reason here
except = []

# the new flops are scan flops that the ECO stitches into the nearest core chains, so the
# chains change and no port is added
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_*"]
stage = "layout"
reason = "release 1.1's new flops join existing core chains in the ECO stage"

# own targets on the frozen figures; no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# placeholders of 0 until the ECO plan's ceilings replace them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
