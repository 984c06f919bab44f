include = "signoff/oswego_zcp.limits.toml"
design = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

[files]
synth = "$synth_dir/oswego_zcp.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

# The layout reads copies of the kit's LEFs with antenna gate areas on the inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func"]
reason = "power-on reset, asserted at once and released through a two-flop chain in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["mac_rst_n", "pcie_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "domain resets from outside, synchronized on both edges in their own domain"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["m_axi_rd_arburst", "m_axi_rd_arlen", "m_axi_rd_arsize", "m_axi_wr_awburst", "m_axi_wr_awsize"]
reason = "every page-table read is one INCR beat of 8 bytes and every write an INCR burst of 32-byte beats, so these AXI fields are fixed"

[[allow]]
what = "unread_input"
names = ["m_axi_rd_rdata[1]", "m_axi_rd_rdata[2]", "m_axi_rd_rdata[3]", "m_axi_rd_rdata[4]", "m_axi_rd_rdata[5]", "m_axi_rd_rdata[6]", "m_axi_rd_rdata[7]", "m_axi_rd_rdata[8]", "m_axi_rd_rdata[9]", "m_axi_rd_rdata[10]", "m_axi_rd_rdata[11]", "m_axi_rd_rlast"]
reason = "bits 11:1 of a page-table entry are not used, and every read is one beat, so rlast carries nothing"

# SRAM PIN LIMITS

[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no cell of the kit drives; the SDC's limit of 0.75 ns applies"

# DIRECTED RUNS
# The bench's twelve runs are all that design.json may list, so the directed
# runs of the parser and page-table repairs count for coverage and mutants here.

[[extra_bench]]
top = "zcp_tb"
files = ["tb/zcp_tb.sv"]
plusargs = ["+test=bind_wait", "+test=late_block", "+test=short_extended", "+test=drop_order", "+test=reset_read"]

# GOALS OF RELEASE 1.2
# Power and area recovery against release 1.1 (354.4 mW, 1.707e6 um2), with the
# outline, the SRAMs and their places, the lanes and the ingress rate unchanged.

[[goal]]
figure = "power_mw"
max = 290

[[goal]]
figure = "cell_area_um2"
max = 1540000
