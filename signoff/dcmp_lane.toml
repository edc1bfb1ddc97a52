# ============================================================================
# dcmp_lane.toml : sign-off of the hardened lane
# ============================================================================

include = "signoff/dcmp_lane.limits.toml"
design  = "designs/dcmp_lane.json"

[files]
synth = "build/dcmp_lane/synth.v"
def   = "build/dcmp_lane/final.def"
gds   = "build/dcmp_lane/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_lane.shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# The lane keeps 30% of the cycle at its ports and leaves 70% to the top,
# because every lane input goes straight into a flop and every output
# comes straight from one. The top drives and loads the lane's pins.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["pg_src[0]", "pg_src[1]", "pg_src[2]", "pg_src[3]", "pg_src[4]", "pg_src[5]"]
reason = "compressed pages start on 64-byte boundaries (interface document, section 1)"

[[allow]]
what   = "unread_input"
names  = ["pg_dst[0]", "pg_dst[1]", "pg_dst[2]", "pg_dst[3]"]
reason = "the lane addresses its output in 16-byte lines (interface document, section 4)"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the lane has no reset synchronizer, and its clock gates open on scan_en"
