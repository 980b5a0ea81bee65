# Sign-off configuration of release 2.1 of lcal: the freeze acknowledge ECO
include = "signoff/lcal.limits.toml"
design = "$build/design.json"

# The ECO's build folder and the release 2.0 build that it starts from
[vars]
build = "build/eco2"
release = "build/lcal"

# The resynthesised release 2.1 RTL and the ECO's layout
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Release 2.0's routed layout stays as it is but for the used spare cells
# and the wires of the nets whose pins changed. The ECO rewires spare cells
# in place, so no cell is added, removed, moved or resized, fill included,
# and every base layer stays as it is. Logic and netlist are not kept, since
# the change is functional. M8 and M9 carry only the power grid, which the
# ECO does not touch; the ECO's nets route on M2 to M5 while every other
# net is held (flow/eco_route_held.tcl), so M6, M7 and the vias from V5 up
# keep release 2.0's shapes too. No except list: the check prints none of the used
# spare cells, since each stays in its place, on its net of the clock tree
# where it has one, with its size, and it fails on a name that matches no
# change (run E2).
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO on release 2.0's routed layout, with spare cells that release 2.0 placed for it"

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
# The change uses spare cells in place: nothing is added, removed, moved or
# resized, fill included.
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

# The 22 nets whose pins change: 9 existing nets that the new gates tap or
# whose register pins move, the reset net, 3 islands' tie nets and 9 new
# nets. Every other net is held while they are routed.
[[goal]]
figure = "nets_rerouted"
max = 22

# Worst slack within 1 ps of release 2.0's (run REL2.0D: setup +18.514 ps
# at SS, hold +10.215 ps at FF). The ECO's paths are clk_qtr paths of 2.71 ns
# far from the worst ends; 1 ps allows for neighbours' wires that the router
# moves and extraction then reads anew.
[[goal]]
figure = "setup_slack_ns"
min = 0.0175

[[goal]]
figure = "hold_slack_ns"
min = 0.0092
