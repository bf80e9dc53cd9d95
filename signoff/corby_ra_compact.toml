include = ["signoff/corby_ra_compact.limits.toml", "signoff/corby_ra_compact.sources.toml"]
name = "corby_ra_compact"
design = "build/compact/src/design.json"

# Release 1.5: release 1.4's function laid out afresh at 850 MHz in a smaller L, with new pin places.
# It is not a drop-in for 1.4, so no frozen start holds it to an earlier layout.
[files]
synth = "build/compact/synth/corby_ra.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/revision.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/revision.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/revision.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/corby_fault_pkg.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/corby_fault_pkg.sv", "tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/corby_fault_pkg.sv", "tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/corby_fault_pkg.sv", "tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is synchronized on assertion and on release in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_level", "u_reg_file.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.req_we", "u_reg_if.req_addr", "u_reg_if.req_wdata"]
reason = "held by the reg_clk side while the request level is high, and read by the core only after the synchronized level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata"]
reason = "held by the core while the acknowledge level is high, and copied by the reg_clk side only after the synchronized level rises"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the reg_clk flops at the head of chain 0 and the core_clk flops behind them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL bit 0 is the only writable register bit, so the other write data bits have no register behind them"
