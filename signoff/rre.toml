# Pinios-RRE sign-off configuration

include = "signoff/rre.limits.toml"
design = "design.json"

# memory macros of the platform, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/rre_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/rre_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/rre_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rre_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# power from the virus run's steady state
[power]
from_ns = "virus_start_ns"
to_ns = "virus_stop_ns"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan that the layout flow adds
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched after placement"
