# Toulonet-AFS sign-off settings of both revisions

# The layout is made with a run-time copy of the SRAM's LEF that gives each input pin a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns of transition at 6.9 fF, which no sky130hd cell meets at the slow corner even beside the pin. Each pin has its own inv_16 driver placed next to it, and the pins are held to the constraints' 1.5 ns because the view's setup and hold there do not vary with transition"

# Modes and their constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement; the functional comparison holds it off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched by location after global placement"

# Scan ports keep in the functional mode the share of the cycle that the shift mode leaves
# outside (10 of 40 ns), since scan_in reaches no register and scan_out is not read there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clocks, resets and test controls carry no budget
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_clk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_rst_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_mode"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Functional ports in the shift mode keep their functional budgets
[[timing.port]]
name = "sdi*"
modes = ["shift"]
input_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "slip_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "emb_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Bits that the port formats fix or leave unused
[[allow]]
what = "constant_output"
names = ["emb_data[0]", "emb_data[1]", "emb_data[2]", "emb_data[3]", "emb_data[4]", "emb_data[5]", "emb_data[6]", "emb_data[7]",
         "fs_wr_data[24]", "fs_wr_data[25]", "fs_wr_data[26]", "fs_wr_data[27]", "fs_wr_data[28]", "fs_wr_data[29]", "fs_wr_data[30]", "fs_wr_data[31]", "fs_wr_data[32]", "fs_wr_data[33]", "fs_wr_data[34]", "fs_wr_data[35]", "fs_wr_data[36]", "fs_wr_data[37]", "fs_wr_data[38]", "fs_wr_data[39]"]
reason = "emb_data is the sample above eight zero bits, and fs_wr_data holds 16 zero bits between the address and the sample (specification, Crossfader and output and Frame store)"

[[allow]]
what = "unread_input"
names = ["fs_rd_data[24]", "fs_rd_data[25]", "fs_rd_data[26]", "fs_rd_data[27]", "fs_rd_data[28]", "fs_rd_data[29]", "fs_rd_data[30]", "fs_rd_data[31]", "fs_rd_data[32]", "fs_rd_data[33]", "fs_rd_data[34]", "fs_rd_data[35]", "fs_rd_data[36]", "fs_rd_data[37]", "fs_rd_data[38]", "fs_rd_data[39]", "fs_rd_data[40]", "fs_rd_data[41]", "fs_rd_data[42]", "fs_rd_data[43]", "fs_rd_data[44]", "fs_rd_data[45]", "fs_rd_data[46]", "fs_rd_data[47]", "fs_rd_data[48]", "fs_rd_data[49]", "fs_rd_data[50]", "fs_rd_data[51]", "fs_rd_data[52]", "fs_rd_data[53]", "fs_rd_data[54]", "fs_rd_data[55]", "fs_rd_data[56]", "fs_rd_data[57]", "fs_rd_data[58]", "fs_rd_data[59]", "fs_rd_data[60]", "fs_rd_data[61]", "fs_rd_data[62]", "fs_rd_data[63]",
         "sdi0_data[10]", "sdi0_data[11]", "sdi0_data[12]", "sdi0_data[13]", "sdi0_data[14]", "sdi0_data[15]", "sdi0_data[16]", "sdi0_data[17]", "sdi0_data[18]", "sdi0_data[19]", "sdi0_data[30]", "sdi0_data[31]", "sdi0_data[32]", "sdi0_data[33]", "sdi0_data[34]", "sdi0_data[35]", "sdi0_data[36]", "sdi0_data[37]", "sdi0_data[38]", "sdi0_data[39]",
         "sdi1_data[10]", "sdi1_data[11]", "sdi1_data[12]", "sdi1_data[13]", "sdi1_data[14]", "sdi1_data[15]", "sdi1_data[16]", "sdi1_data[17]", "sdi1_data[18]", "sdi1_data[19]", "sdi1_data[30]", "sdi1_data[31]", "sdi1_data[32]", "sdi1_data[33]", "sdi1_data[34]", "sdi1_data[35]", "sdi1_data[36]", "sdi1_data[37]", "sdi1_data[38]", "sdi1_data[39]"]
reason = "a frame-store answer is matched by its tag, so only its sample bits are read, and the extractor reads the chroma half of each 20-bit word, where the audio packets are"

# Clock-domain crossings of the register port and the resets. Resets are listed for the
# functional mode only, since scan_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level", "u_reg_port.request_level", "u_reg_port.performed_number"]
reason = "four-phase request and acknowledge levels, and the core's kept request number, each through a two-flop sync_cell (specification, Register port and resets, and Request numbers)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write", "u_reg_port.request_number"]
reason = "address, data, direction and request number are held from the request until the acknowledge falls, and the core samples them only after the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data are held in the core until the request falls, and reg_rdata is loaded at the edge that raises reg_ack, after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_port_reset.first_stage", "u_reg_port.u_port_reset.second_stage",
      "u_reg_port.u_link_reset.first_stage", "u_reg_port.u_link_reset.second_stage"]
modes = ["func"]
reason = "the register-port reset clears registers on reg_clk alone and is released through reset_sync there (u_port_reset, and u_link_reset with rst_n); the core sees the request level fall through u_request_sync (specification, Register port and resets, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_port.u_link_reset.first_stage", "u_reg_port.u_link_reset.second_stage",
      "u_reg_port.u_number_reset.first_stage", "u_reg_port.u_number_reset.second_stage"]
modes = ["func"]
reason = "the core reset also clears the register side's request level and its request number, each released through a reset_sync on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reg_port.u_core_sync.first_stage"]
modes = ["func"]
reason = "the register side decides reg_ack and its state from rst_n taken through a two-flop sync_cell on reg_clk, not from the registers that rst_n clears at once (specification, Register port and resets, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_reset.copy_stage"]
modes = ["func"]
reason = "the core's reset_sync keeps a copy of its second stage (copy_stage), which drives fs_rd_ready so that the port is driven by a flop and not through the reset tree, so its first stage feeds two flops; both are two flops from the raw reset"

