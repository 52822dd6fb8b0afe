include = "signoff/gulbene_tm.limits.toml"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gulbene_tm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gulbene_tm.shift.sdc"]

# MACROS

# The layout was made with a run-time copy of each SRAM LEF in which every input pin has a gate area, so that
# antenna repair protects the nets into the macros. The kit has a typical view only: the slow corner takes a view
# with the read and setup tables measured at ss, 1.60 V and 100 C, and the other corners the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/gulbene_tm/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/gulbene_tm/kit/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/gulbene_tm/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/gulbene_tm/kit/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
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

# TIMING

# The SRAM views limit the slew at the address and write mask pins to 0.04 ns, which no cell of the kit drives
# through a wire of any length. These pins are held to the 1.5 ns limit of the constraints instead.
[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no sky130_fd_sc_hd driver meets"

# STRUCTURE

# The spare cells' tied inputs and open outputs raise no structure item, so none is listed for them.

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ like SEQ and BUSY like IDLE, so only ahb_htrans[1] is read (Gulbene-TM interface, AHB-Lite behaviour)"
