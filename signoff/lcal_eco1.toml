# Sign-off configuration of release 1.1 of lcal: the DELAY reset ECO
include = "signoff/lcal.limits.toml"
design = "$build/design.json"

# The ECO's build folder and the release 1.0 build that it starts from
[vars]
build = "build/eco1"
release = "build/lcal"

# The resynthesised release 1.1 RTL and the ECO's layout
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The release 1.0 routed layout stays as it is but for the ECO's cells
# The ECO adds two OR gates and one inverter in fill next to their loads and
# routes only the nets whose pins changed. Logic and netlist are not kept,
# since the change is functional; base layers are not kept, since release 1.0
# has no spare cells. The fill that the new cells replace holds no logic,
# and the placement check does not count it.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/lcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcal_shift.sdc"]

# The register files ship a model with other port names: these models carry the LEF's pins.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Scan pins carry no data in func; each keeps the shift mode's 40% share of its chain's shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset, synchronised into clk_sym and clk_ring"

# In shift mode the reset synchronisers shift like every other flop; in
# capture they take rst_n as in func.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the outside reset reaches only the clk_sym and clk_ring synchronisers, whose flops also sit in the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle"]
reason = "ring request toggle from clk_ring, through the two-flop u_ctrl.u_request_sync into clk_qtr (Hickory-LCAL specification, section 7.2)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_op", "u_ring.req_addr", "u_ring.req_data"]
reason = "the request word is held by the ring node from the toggle edge until the core acknowledges; the core takes it through the command clock gate that the synchronised toggle opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.ring_rsp_toggle"]
reason = "reply toggle from clk_qtr, through the two-flop u_ring.u_reply_sync into clk_ring (Hickory-LCAL specification, section 7.2)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_ready"]
reason = "core-out-of-reset level from clk_qtr, through the two-flop u_ring.u_ready_sync into clk_ring; the node drops words until it is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.ring_rsp_data"]
reason = "read data held by the core from the reply toggle edge until the next request; the node sends it only after the synchronised reply toggle has matched its request toggle"

# ECO targets on the frozen figures
# No start cell moves or changes size: the new cells go into fill, and the
# change is functional, not a timing repair.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Two OR gates (one in front of each changed register) and one inverter for
# the reset's polarity. Fill is not counted, neither the fillers that the new
# cells replace nor the one that fills the rest of a fill run.
[[goal]]
figure = "cells_added"
max = 3

# No logic cell is taken out: the gates go in front of the D pins.
[[goal]]
figure = "cells_removed"
max = 0

# The six nets whose pins change (two old D nets, the reset net, the
# inverter's output, two new D nets), and neighbours that the detailed
# router moves in the same routing windows.
[[goal]]
figure = "nets_rerouted"
max = 24

# Worst slack no worse than release 1.0 (run REL1: setup +17.0 ps at SS,
# hold +7.9 ps at FF) beyond 2 ps. The ECO's paths are reset paths into
# clk_qtr registers, far from the worst ends; 2 ps allows for neighbours'
# wires that the router moves and extraction then reads anew.
[[goal]]
figure = "setup_slack_ns"
min = 0.0150

[[goal]]
figure = "hold_slack_ns"
min = 0.0059
