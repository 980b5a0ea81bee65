# Sign-off configuration of the level lcal
include = "signoff/lcal.limits.toml"
design = "design.json"

# The flow's build folder; a trial run in another folder passes -D build=FOLDER.
[vars]
build = "build/lcal"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["eq_frz_req"]
to = ["u_ctrl.u_freeze_sync.first_stage"]
gated_by = ["u_clkgen.rst_qtr"]
reason = "freeze request from the equalizer, whose clk_qtr phase is unknown until the first sync pulse (Hickory-LCAL specification, section 7.3); through the two-flop u_ctrl.u_freeze_sync into clk_qtr, whose output the freeze flop takes in WAIT_SYNC; both stages clear with the clk_qtr reset, so a freeze released during a reset is not acknowledged after it"

[[crossing]]
scheme = "other"
from = ["eq_frz_req"]
to = ["u_ctrl.freeze_in"]
reason = "the freeze flop takes the pin directly only from the first common clk_qtr edge after a sync pulse, where FLUSH starts and the equalizer has the block's clk_qtr phase, and takes the synchroniser's output before it (Hickory-LCAL specification, sections 5.2 and 7.3)"
