include = ["signoff/corby_ra.limits.toml", "signoff/corby_ra_spares.sources.toml"]
name = "corby_ra-rev2"
design = "build/rev2/src/design.json"

# Release 1.4: a region closed without its region end is flagged in solution bit 2 and STATUS bit 5,
# and the revision reads 2, made with spare cells and the revision's tie cells on 1.3's routed database.
[files]
synth = "build/rev2/synth/corby_ra.v"
def = "build/rev2/layout/final.def"
gds = "build/rev2/layout/final.gds"

# FROZEN START
[frozen]
start = "build/spares/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the routed database of release 1.3: every cell, fill included, keeps its master and place, and the ports, pins and outline stay"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
