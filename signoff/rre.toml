# Pinios-RRE sign-off configuration

include = "signoff/rre.limits.toml"
design = "design.json"

# layout flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/synth/rre.v"
def = "build/flow/results/asap7/rre/$variant/6_final.def"
gds = "build/flow/results/asap7/rre/$variant/6_final.gds"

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

# power from the virus run's steady state, fed from the bump array
[power]
from_ns = "virus_start_ns"
to_ns = "virus_stop_ns"
# Each fakeram_256x128 must count at least 3.0 mW and every other macro at
# least 1.5 mW. In the virus run of signoff-full1 the macros' Liberty power
# alone was 3.04 to 3.10 mW for each fakeram_256x128, 5.84 mW for the
# register file and 2.99 to 3.00 mW for the other two, so power.macro_mw adds
# nothing.
# M9 straps under each 16 um bump pad, written by scripts/bump_sources.tcl
sources.VDD = [["M9", 31.080, 18.410], ["M9", 31.080, 22.410], ["M9", 31.080, 26.410], ["M9", 31.080, 30.410], ["M9", 23.080, 18.410], ["M9", 23.080, 22.410], ["M9", 23.080, 26.410], ["M9", 23.080, 30.410], ["M9", 79.080, 68.410], ["M9", 79.080, 72.410], ["M9", 79.080, 76.410], ["M9", 79.080, 80.410], ["M9", 71.080, 68.410], ["M9", 71.080, 72.410], ["M9", 71.080, 76.410], ["M9", 71.080, 80.410], ["M9", 127.080, 18.410], ["M9", 127.080, 22.410], ["M9", 127.080, 26.410], ["M9", 127.080, 30.410], ["M9", 119.080, 18.410], ["M9", 119.080, 22.410], ["M9", 119.080, 26.410], ["M9", 119.080, 30.410], ["M9", 183.080, 68.410], ["M9", 183.080, 72.410], ["M9", 183.080, 76.410], ["M9", 183.080, 80.410], ["M9", 175.080, 68.410], ["M9", 175.080, 72.410], ["M9", 175.080, 76.410], ["M9", 175.080, 80.410], ["M9", 167.080, 68.410], ["M9", 167.080, 72.410], ["M9", 167.080, 76.410], ["M9", 167.080, 80.410], ["M9", 231.080, 18.410], ["M9", 231.080, 22.410], ["M9", 231.080, 26.410], ["M9", 231.080, 30.410], ["M9", 223.080, 18.410], ["M9", 223.080, 22.410], ["M9", 223.080, 26.410], ["M9", 223.080, 30.410], ["M9", 279.080, 68.410], ["M9", 279.080, 72.410], ["M9", 279.080, 76.410], ["M9", 279.080, 80.410], ["M9", 271.080, 68.410], ["M9", 271.080, 72.410], ["M9", 271.080, 76.410], ["M9", 271.080, 80.410], ["M9", 327.080, 18.410], ["M9", 327.080, 22.410], ["M9", 327.080, 26.410], ["M9", 327.080, 30.410], ["M9", 319.080, 18.410], ["M9", 319.080, 22.410], ["M9", 319.080, 26.410], ["M9", 319.080, 30.410], ["M9", 383.080, 68.410], ["M9", 383.080, 72.410], ["M9", 383.080, 76.410], ["M9", 383.080, 80.410], ["M9", 375.080, 68.410], ["M9", 375.080, 72.410], ["M9", 375.080, 76.410], ["M9", 375.080, 80.410], ["M9", 367.080, 68.410], ["M9", 367.080, 72.410], ["M9", 367.080, 76.410], ["M9", 367.080, 80.410], ["M9", 431.080, 18.410], ["M9", 431.080, 22.410], ["M9", 431.080, 26.410], ["M9", 431.080, 30.410], ["M9", 423.080, 18.410], ["M9", 423.080, 22.410], ["M9", 423.080, 26.410], ["M9", 423.080, 30.410]]
sources.VSS = [["M9", 27.080, 68.410], ["M9", 27.080, 72.410], ["M9", 27.080, 76.410], ["M9", 27.080, 80.410], ["M9", 19.080, 68.410], ["M9", 19.080, 72.410], ["M9", 19.080, 76.410], ["M9", 19.080, 80.410], ["M9", 83.080, 18.410], ["M9", 83.080, 22.410], ["M9", 83.080, 26.410], ["M9", 83.080, 30.410], ["M9", 75.080, 18.410], ["M9", 75.080, 22.410], ["M9", 75.080, 26.410], ["M9", 75.080, 30.410], ["M9", 67.080, 18.410], ["M9", 67.080, 22.410], ["M9", 67.080, 26.410], ["M9", 67.080, 30.410], ["M9", 131.080, 68.410], ["M9", 131.080, 72.410], ["M9", 131.080, 76.410], ["M9", 131.080, 80.410], ["M9", 123.080, 68.410], ["M9", 123.080, 72.410], ["M9", 123.080, 76.410], ["M9", 123.080, 80.410], ["M9", 179.080, 18.410], ["M9", 179.080, 22.410], ["M9", 179.080, 26.410], ["M9", 179.080, 30.410], ["M9", 171.080, 18.410], ["M9", 171.080, 22.410], ["M9", 171.080, 26.410], ["M9", 171.080, 30.410], ["M9", 227.080, 68.410], ["M9", 227.080, 72.410], ["M9", 227.080, 76.410], ["M9", 227.080, 80.410], ["M9", 219.080, 68.410], ["M9", 219.080, 72.410], ["M9", 219.080, 76.410], ["M9", 219.080, 80.410], ["M9", 283.080, 18.410], ["M9", 283.080, 22.410], ["M9", 283.080, 26.410], ["M9", 283.080, 30.410], ["M9", 275.080, 18.410], ["M9", 275.080, 22.410], ["M9", 275.080, 26.410], ["M9", 275.080, 30.410], ["M9", 267.080, 18.410], ["M9", 267.080, 22.410], ["M9", 267.080, 26.410], ["M9", 267.080, 30.410], ["M9", 331.080, 68.410], ["M9", 331.080, 72.410], ["M9", 331.080, 76.410], ["M9", 331.080, 80.410], ["M9", 323.080, 68.410], ["M9", 323.080, 72.410], ["M9", 323.080, 76.410], ["M9", 323.080, 80.410], ["M9", 379.080, 18.410], ["M9", 379.080, 22.410], ["M9", 379.080, 26.410], ["M9", 379.080, 30.410], ["M9", 371.080, 18.410], ["M9", 371.080, 22.410], ["M9", 371.080, 26.410], ["M9", 371.080, 30.410], ["M9", 427.080, 68.410], ["M9", 427.080, 72.410], ["M9", 427.080, 76.410], ["M9", 427.080, 80.410], ["M9", 419.080, 68.410], ["M9", 419.080, 72.410], ["M9", 419.080, 76.410], ["M9", 419.080, 80.410]]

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

# crossings between clk, tck and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_tap.mbist_start"]
reason = "the memory test's done bit into tck and the TAP's start bit into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_frozen"]
to = ["u_tap.status_shift"]
reason = "the fail bits are frozen before done rises, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is synchronized by rre_reset_sync for the engine and for each port group"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; the TAP is released into Test-Logic-Reset, which TMS held high keeps, so the release edge moves no state"

# outputs and inputs that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["rsp_syndrome"]
reason = "the AETH syndrome of a READ response is always ACK (0x00)"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "the engine counts the beats of each fetch, and bit 1 of RRESP alone tells SLVERR and DECERR from OKAY and EXOKAY"
