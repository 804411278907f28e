# ============================================================================
# epimac.toml : sign-off configuration of the flat block epimac
# ============================================================================

include = "signoff/epimac.limits.toml"
design  = "design.json"
patience = 4

# A flow folder or stage other than the release one is chosen with -D,
# for example -D flow=build/flow-ci -D stage=gplace for an early look.
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/epimac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epimac_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan inserted in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones, drivers and loads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = ["rst_n", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name      = ["cfg_phase", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.clock]]
name           = ["scan_cfg_clk"]
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.060]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["gen_rx_lane[*].buffer.command_sync.d", "gen_rx_lane[*].buffer.hold_sync.d",
          "gen_rx_lane[*].buffer.request_sync.d"]
reason = "lane reset handshake, one level each way through two flops (interface 5.1)"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n*"]
to     = ["gen_rx_lane[*].buffer.pin_reset_sync.sync_first"]
reason = "lane reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_rx_lane[*].buffer.write_gray"]
to       = ["gen_rx_lane[*].buffer.write_pointer_sync.sync_first"]
gated_by = ["gen_rx_lane[*].buffer.hold_sync.d"]
reason   = "Gray write pointer of the lane buffer, one bit changes per word; cleared while the read side is held"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_rx_lane[*].buffer.read_gray", "gen_rx_lane[*].buffer.read_binary"]
to       = ["gen_rx_lane[*].buffer.read_pointer_sync.sync_first"]
gated_by = ["gen_rx_lane[*].buffer.lane_rst"]
reason   = "Gray read pointer of the lane buffer, cleared by the lane reset; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme   = "synchroniser"
from     = ["gen_rx_lane[*].buffer.lane_lock"]
to       = ["gen_rx_lane[*].buffer.lock_status_sync.sync_first"]
gated_by = ["gen_rx_lane[*].buffer.hold_sync.d"]
reason   = "block lock level for STATUS and alignment; cleared while the lane's read side is held"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, never EXOKAY or DECERR"

[[allow]]
what   = "constant_output"
names  = ["fab_tx_credit[4]", "fab_tx_credit[5]", "fab_tx_credit[6]", "fab_tx_credit[7]"]
reason = "the fabric ports have eight class slots and the build implements four classes"

[[allow]]
what   = "unread_input"
names  = ["fab_rx_credit[4]", "fab_rx_credit[5]", "fab_rx_credit[6]", "fab_rx_credit[7]"]
reason = "the fabric ports have eight class slots and the build implements four classes"

[[allow]]
what   = "unread_input"
names  = ["time_value[0]", "time_value[1]", "time_value[2]", "time_value[3]", "time_value[4]",
          "time_value[5]", "time_value[6]", "time_value[7]", "time_value[8]", "time_value[9]",
          "time_value[10]", "time_value[11]", "time_value[12]", "time_value[13]", "time_value[14]",
          "time_value[15]"]
reason = "the fraction of a nanosecond is below the gate schedule's resolution of 1 ns"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
# The feed points are the bumps' M9 straps, printed by scripts/power_sources.tcl
# (make power-sources) from the grid; they are not edited by hand.

[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [["M9", 222.100, 19.000], ["M9", 222.100, 25.000], ["M9", 222.100, 31.000], ["M9", 222.100, 69.000], ["M9", 222.100, 75.000], ["M9", 222.100, 81.000], ["M9", 222.100, 119.000], ["M9", 222.100, 125.000], ["M9", 222.100, 131.000], ["M9", 172.100, 19.000], ["M9", 172.100, 25.000], ["M9", 172.100, 31.000], ["M9", 172.100, 69.000], ["M9", 172.100, 75.000], ["M9", 172.100, 81.000], ["M9", 172.100, 119.000], ["M9", 172.100, 125.000], ["M9", 172.100, 131.000], ["M9", 122.100, 19.000], ["M9", 122.100, 25.000], ["M9", 122.100, 31.000], ["M9", 122.100, 69.000], ["M9", 122.100, 75.000], ["M9", 122.100, 81.000], ["M9", 122.100, 119.000], ["M9", 122.100, 125.000], ["M9", 122.100, 131.000], ["M9", 72.100, 19.000], ["M9", 72.100, 25.000], ["M9", 72.100, 31.000], ["M9", 72.100, 69.000], ["M9", 72.100, 75.000], ["M9", 72.100, 81.000], ["M9", 72.100, 119.000], ["M9", 72.100, 125.000], ["M9", 72.100, 131.000], ["M9", 22.100, 19.000], ["M9", 22.100, 25.000], ["M9", 22.100, 31.000], ["M9", 22.100, 69.000], ["M9", 22.100, 75.000], ["M9", 22.100, 81.000], ["M9", 22.100, 119.000], ["M9", 22.100, 125.000], ["M9", 22.100, 131.000]]
sources.VSS = [["M9", 203.350, 6.000], ["M9", 203.350, 44.000], ["M9", 203.350, 50.000], ["M9", 203.350, 56.000], ["M9", 203.350, 94.000], ["M9", 203.350, 100.000], ["M9", 203.350, 106.000], ["M9", 203.350, 144.000], ["M9", 153.350, 6.000], ["M9", 153.350, 44.000], ["M9", 153.350, 50.000], ["M9", 153.350, 56.000], ["M9", 153.350, 94.000], ["M9", 153.350, 100.000], ["M9", 153.350, 106.000], ["M9", 153.350, 144.000], ["M9", 103.350, 6.000], ["M9", 103.350, 44.000], ["M9", 103.350, 50.000], ["M9", 103.350, 56.000], ["M9", 103.350, 94.000], ["M9", 103.350, 100.000], ["M9", 103.350, 106.000], ["M9", 103.350, 144.000], ["M9", 53.350, 6.000], ["M9", 53.350, 44.000], ["M9", 53.350, 50.000], ["M9", 53.350, 56.000], ["M9", 53.350, 94.000], ["M9", 53.350, 100.000], ["M9", 53.350, 106.000], ["M9", 53.350, 144.000], ["M9", 3.350, 6.000], ["M9", 3.350, 44.000], ["M9", 3.350, 50.000], ["M9", 3.350, 56.000], ["M9", 3.350, 94.000], ["M9", 3.350, 100.000], ["M9", 3.350, 106.000], ["M9", 3.350, 144.000]]
