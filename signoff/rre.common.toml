# Pinios-RRE sign-off settings shared by the base and its ECOs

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
# run-time copy with M4 obstructed in full, written by scripts/macro_lef.sh
lef = "build/kit/fakeregfile_128x64.lef"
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
# on the layout of commit 2de652b; they follow the die and the grid, so rerun the script
# whenever either changes
sources.VDD = [["M9", 33.880, 17.735], ["M9", 33.880, 21.735], ["M9", 33.880, 25.735], ["M9", 33.880, 29.735], ["M9", 28.280, 17.735], ["M9", 28.280, 21.735], ["M9", 28.280, 25.735], ["M9", 28.280, 29.735], ["M9", 22.680, 17.735], ["M9", 22.680, 21.735], ["M9", 22.680, 25.735], ["M9", 22.680, 29.735], ["M9", 17.080, 17.735], ["M9", 17.080, 21.735], ["M9", 17.080, 25.735], ["M9", 17.080, 29.735], ["M9", 78.680, 67.735], ["M9", 78.680, 71.735], ["M9", 78.680, 75.735], ["M9", 78.680, 79.735], ["M9", 73.080, 67.735], ["M9", 73.080, 71.735], ["M9", 73.080, 75.735], ["M9", 73.080, 79.735], ["M9", 67.480, 67.735], ["M9", 67.480, 71.735], ["M9", 67.480, 75.735], ["M9", 67.480, 79.735], ["M9", 129.080, 17.735], ["M9", 129.080, 21.735], ["M9", 129.080, 25.735], ["M9", 129.080, 29.735], ["M9", 123.480, 17.735], ["M9", 123.480, 21.735], ["M9", 123.480, 25.735], ["M9", 123.480, 29.735], ["M9", 117.880, 17.735], ["M9", 117.880, 21.735], ["M9", 117.880, 25.735], ["M9", 117.880, 29.735], ["M9", 179.480, 67.735], ["M9", 179.480, 71.735], ["M9", 179.480, 75.735], ["M9", 179.480, 79.735], ["M9", 173.880, 67.735], ["M9", 173.880, 71.735], ["M9", 173.880, 75.735], ["M9", 173.880, 79.735], ["M9", 168.280, 67.735], ["M9", 168.280, 71.735], ["M9", 168.280, 75.735], ["M9", 168.280, 79.735], ["M9", 229.880, 17.735], ["M9", 229.880, 21.735], ["M9", 229.880, 25.735], ["M9", 229.880, 29.735], ["M9", 224.280, 17.735], ["M9", 224.280, 21.735], ["M9", 224.280, 25.735], ["M9", 224.280, 29.735], ["M9", 218.680, 17.735], ["M9", 218.680, 21.735], ["M9", 218.680, 25.735], ["M9", 218.680, 29.735], ["M9", 280.280, 67.735], ["M9", 280.280, 71.735], ["M9", 280.280, 75.735], ["M9", 280.280, 79.735], ["M9", 274.680, 67.735], ["M9", 274.680, 71.735], ["M9", 274.680, 75.735], ["M9", 274.680, 79.735], ["M9", 269.080, 67.735], ["M9", 269.080, 71.735], ["M9", 269.080, 75.735], ["M9", 269.080, 79.735], ["M9", 330.680, 17.735], ["M9", 330.680, 21.735], ["M9", 330.680, 25.735], ["M9", 330.680, 29.735], ["M9", 325.080, 17.735], ["M9", 325.080, 21.735], ["M9", 325.080, 25.735], ["M9", 325.080, 29.735], ["M9", 319.480, 17.735], ["M9", 319.480, 21.735], ["M9", 319.480, 25.735], ["M9", 319.480, 29.735], ["M9", 381.080, 67.735], ["M9", 381.080, 71.735], ["M9", 381.080, 75.735], ["M9", 381.080, 79.735], ["M9", 375.480, 67.735], ["M9", 375.480, 71.735], ["M9", 375.480, 75.735], ["M9", 375.480, 79.735], ["M9", 369.880, 67.735], ["M9", 369.880, 71.735], ["M9", 369.880, 75.735], ["M9", 369.880, 79.735], ["M9", 431.480, 17.735], ["M9", 431.480, 21.735], ["M9", 431.480, 25.735], ["M9", 431.480, 29.735], ["M9", 425.880, 17.735], ["M9", 425.880, 21.735], ["M9", 425.880, 25.735], ["M9", 425.880, 29.735], ["M9", 420.280, 17.735], ["M9", 420.280, 21.735], ["M9", 420.280, 25.735], ["M9", 420.280, 29.735]]
sources.VSS = [["M9", 31.080, 67.735], ["M9", 31.080, 71.735], ["M9", 31.080, 75.735], ["M9", 31.080, 79.735], ["M9", 25.480, 67.735], ["M9", 25.480, 71.735], ["M9", 25.480, 75.735], ["M9", 25.480, 79.735], ["M9", 19.880, 67.735], ["M9", 19.880, 71.735], ["M9", 19.880, 75.735], ["M9", 19.880, 79.735], ["M9", 81.480, 17.735], ["M9", 81.480, 21.735], ["M9", 81.480, 25.735], ["M9", 81.480, 29.735], ["M9", 75.880, 17.735], ["M9", 75.880, 21.735], ["M9", 75.880, 25.735], ["M9", 75.880, 29.735], ["M9", 70.280, 17.735], ["M9", 70.280, 21.735], ["M9", 70.280, 25.735], ["M9", 70.280, 29.735], ["M9", 131.880, 67.735], ["M9", 131.880, 71.735], ["M9", 131.880, 75.735], ["M9", 131.880, 79.735], ["M9", 126.280, 67.735], ["M9", 126.280, 71.735], ["M9", 126.280, 75.735], ["M9", 126.280, 79.735], ["M9", 120.680, 67.735], ["M9", 120.680, 71.735], ["M9", 120.680, 75.735], ["M9", 120.680, 79.735], ["M9", 182.280, 17.735], ["M9", 182.280, 21.735], ["M9", 182.280, 25.735], ["M9", 182.280, 29.735], ["M9", 176.680, 17.735], ["M9", 176.680, 21.735], ["M9", 176.680, 25.735], ["M9", 176.680, 29.735], ["M9", 171.080, 17.735], ["M9", 171.080, 21.735], ["M9", 171.080, 25.735], ["M9", 171.080, 29.735], ["M9", 232.680, 67.735], ["M9", 232.680, 71.735], ["M9", 232.680, 75.735], ["M9", 232.680, 79.735], ["M9", 227.080, 67.735], ["M9", 227.080, 71.735], ["M9", 227.080, 75.735], ["M9", 227.080, 79.735], ["M9", 221.480, 67.735], ["M9", 221.480, 71.735], ["M9", 221.480, 75.735], ["M9", 221.480, 79.735], ["M9", 283.080, 17.735], ["M9", 283.080, 21.735], ["M9", 283.080, 25.735], ["M9", 283.080, 29.735], ["M9", 277.480, 17.735], ["M9", 277.480, 21.735], ["M9", 277.480, 25.735], ["M9", 277.480, 29.735], ["M9", 271.880, 17.735], ["M9", 271.880, 21.735], ["M9", 271.880, 25.735], ["M9", 271.880, 29.735], ["M9", 266.280, 17.735], ["M9", 266.280, 21.735], ["M9", 266.280, 25.735], ["M9", 266.280, 29.735], ["M9", 333.480, 67.735], ["M9", 333.480, 71.735], ["M9", 333.480, 75.735], ["M9", 333.480, 79.735], ["M9", 327.880, 67.735], ["M9", 327.880, 71.735], ["M9", 327.880, 75.735], ["M9", 327.880, 79.735], ["M9", 322.280, 67.735], ["M9", 322.280, 71.735], ["M9", 322.280, 75.735], ["M9", 322.280, 79.735], ["M9", 316.680, 67.735], ["M9", 316.680, 71.735], ["M9", 316.680, 75.735], ["M9", 316.680, 79.735], ["M9", 383.880, 17.735], ["M9", 383.880, 21.735], ["M9", 383.880, 25.735], ["M9", 383.880, 29.735], ["M9", 378.280, 17.735], ["M9", 378.280, 21.735], ["M9", 378.280, 25.735], ["M9", 378.280, 29.735], ["M9", 372.680, 17.735], ["M9", 372.680, 21.735], ["M9", 372.680, 25.735], ["M9", 372.680, 29.735], ["M9", 367.080, 17.735], ["M9", 367.080, 21.735], ["M9", 367.080, 25.735], ["M9", 367.080, 29.735], ["M9", 428.680, 67.735], ["M9", 428.680, 71.735], ["M9", 428.680, 75.735], ["M9", 428.680, 79.735], ["M9", 423.080, 67.735], ["M9", 423.080, 71.735], ["M9", 423.080, 75.735], ["M9", 423.080, 79.735], ["M9", 417.480, 67.735], ["M9", 417.480, 71.735], ["M9", 417.480, 75.735], ["M9", 417.480, 79.735]]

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
to = ["u_tap.fail_held"]
reason = "the fail bits change only at the end of a test, before done rises, and are never cleared; the TAP copies them only on the tck edge after its synchronized done has risen, and its status reads only that copy, with the delayed done that goes with it"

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
