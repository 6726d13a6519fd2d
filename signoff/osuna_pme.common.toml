# Settings that every configuration shares. Each names its own design file, since the metal-only change has
# patched sources.

# lite_clk is clk divided by two outside the block, edge-aligned at the pins
related_clocks = [["clk", "lite_clk"]]

# SRAM macros of the kit, with our own models: the kit's fakeram model ORs writes and its fakeregfile model has other pins
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; functional mode holds scan_en low"

# resets
# Shift mode needs no entry: its chains run through scan flops, so sign-off does not search it, and an entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and released through the two-stage synchronizer of its own clock"

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot",
         "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_wstrb"]
reason = "every line is one INCR burst of two full 32-byte beats, normal and bufferable, with fixed protection"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "a line address is aligned to its 64 bytes"

[[allow]]
what = "unread_input"
names = ["snoop0_req[0]", "snoop0_req[1]", "snoop0_req[2]", "snoop0_req[3]", "snoop0_req[4*]", "snoop0_req[5*]",
         "snoop0_req[60]", "snoop0_req[61]", "snoop0_req[62]", "snoop0_req[63]",
         "snoop1_req[0]", "snoop1_req[1]", "snoop1_req[2]", "snoop1_req[3]", "snoop1_req[4*]", "snoop1_req[5*]",
         "snoop1_req[60]", "snoop1_req[61]", "snoop1_req[62]", "snoop1_req[63]"]
reason = "a snoop request is read only for its page tag (bits 39:12) and line (bits 11:6)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the chip's test mode is not used inside the block, whose resets reach the tester through their synchronizers on the chains"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the registers have one protection level, so AWPROT and ARPROT are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole words, so the byte address bits 1:0 are ignored"
