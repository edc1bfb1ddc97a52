# ============================================================================
# dcmp_top.toml : sign-off of the top level
# ============================================================================

include = "signoff/dcmp_top.limits.toml"
design  = "designs/dcmp_top.json"

# The top simulates and checks six lanes within its netlist and layout, so
# every tool gets twice its usual time
patience = 2

[files]
synth = "build/dcmp_top/synth.v"
def   = "build/dcmp_top/final.def"
gds   = "build/dcmp_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_top.shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# The specification budgets the scan ports in shift mode. In functional
# mode they carry no data and take the budget of their neighbours on the
# west edge, the descriptors.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Macros
# ============================================================================

# The SRAMs stand inside the lanes
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, by the abstract and timing views that its own layout
# writes and by the GDS of that layout
[[macro]]
name = "dcmp_lane"
lef  = "build/dcmp_lane/views/dcmp_lane.lef"
gds  = "build/dcmp_lane/final.gds"
lib  = { slow = "build/dcmp_lane/views/dcmp_lane_SS.lib", typical = "build/dcmp_lane/views/dcmp_lane_TT.lib", fast = "build/dcmp_lane/views/dcmp_lane_FF.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, through the top's flip-flops into each lane's first scan input, which the RTL ties to the top's scan input; with scan_en at 0 no lane reads it"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
to     = ["u_*reset_sync.stage*"]
modes  = ["func"]
reason = "asserted asynchronously and released by a reset synchronizer in each clock that they reset"

# APB request, pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q*"]
reason = "request level of the four-phase APB handshake into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_*"]
reason = "address, write data and strobes, written with the request and held until its acknowledge has been seen in pclk or presetn is asserted; clk_core reads them only while the synchronized request is high, its acknowledge is low and presetn's reset of the handshake is released, so once for each request"

# APB answer, clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.ack_q*"]
reason = "acknowledge level of the four-phase APB handshake into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.answer_*"]
reason = "read data and error, held while the acknowledge is high"

# Interrupt, clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.irq_core*"]
reason = "interrupt level into pclk"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
          "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read is an INCR burst of two 32-byte beats at a 64-byte-aligned address (interface document, section 2.2)"

[[allow]]
what   = "constant_output"
names  = ["fill0_addr[0]", "fill0_addr[1]", "fill0_addr[2]", "fill0_addr[3]",
          "fill1_addr[0]", "fill1_addr[1]", "fill1_addr[2]", "fill1_addr[3]"]
reason = "fill beats are 32-byte aligned (interface document, section 1)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "every burst is two beats, so the read manager counts the beats itself"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the protection type is ignored (interface document, section 1)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "only word accesses are defined, and no register has a writable field in bytes 2 and 3 (interface document, section 3)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]",
          "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields are CTRL bits 1:0 and LANE_MASK, one bit for each lane present from bit 8 up, and the interrupt bits 1:0 (interface document, section 3)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts an access on psel and raises pready only after the core has answered, which is never before the access phase"
