# Sign-off configuration of the level lcal
include = "signoff/lcal.limits.toml"
design = "design.json"

[files]
synth = "build/lcal/synth.v"
def = "build/lcal/final.def"
gds = "build/lcal/final.gds"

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
