include = "signoff/gulbene_tm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gulbene_tm/synth/gulbene_tm.v"
def = "build/gulbene_tm/final/gulbene_tm.def"
gds = "build/gulbene_tm/final/gulbene_tm.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gulbene_tm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gulbene_tm.shift.sdc"]

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and is released through u_core_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer so that the tester drives the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_crossing.core_acknowledge", "u_codel_unit.init_done"]
reason = "request, acknowledge and core-ready of the register access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_addr", "u_ahb_slave.request_wdata", "u_register_file.access_rdata"]
reason = "held by the sending side while the handshake is up, and captured with an enable from the synchronized request or acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
