# ============================================================================
# epimac.common.toml : modes, budgets and crossings of every configuration
# ============================================================================

design  = "design.json"
# The RTL comparison took 10,646 s on the first ECO's block, on a machine
# shared with routing, against about 3,500 s for release 1.0. On the release
# 2.1 database it passed alone (--only rtl) in 781 s, but in a whole run
# beside a second whole run it took 6,305 s and failed on six registers.
patience = 12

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
to     = ["gen_rx_lane[*].buffer.pin_reset_sync.first_stage", "gen_rx_lane[*].buffer.pin_reset_sync.second_stage"]
reason = "lane reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_rx_lane[*].buffer.write_gray"]
to       = ["gen_rx_lane[*].buffer.write_pointer_sync.sync_first"]
gated_by = ["gen_rx_lane[*].buffer.hold_sync.d"]
reason   = "Gray write pointer of the lane buffer, one bit changes per word; cleared while the read side is held"

[[crossing]]
scheme = "synchroniser"
from     = ["gen_rx_lane[*].buffer.read_gray"]
to       = ["gen_rx_lane[*].buffer.read_pointer_sync.sync_first"]
gated_by = ["gen_rx_lane[*].buffer.lane_rst"]
reason   = "Gray read pointer of the lane buffer, cleared by the lane reset; synthesis keeps its top bit apart from the binary count's"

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
sources.VDD = [["M9", 231.475, 17.800], ["M9", 231.475, 19.400], ["M9", 231.475, 21.000], ["M9", 231.475, 22.600], ["M9", 231.475, 24.200], ["M9", 231.475, 25.800], ["M9", 231.475, 27.400], ["M9", 231.475, 29.000], ["M9", 231.475, 30.600], ["M9", 231.475, 32.200], ["M9", 231.475, 67.800], ["M9", 231.475, 69.400], ["M9", 231.475, 71.000], ["M9", 231.475, 72.600], ["M9", 231.475, 74.200], ["M9", 231.475, 75.800], ["M9", 231.475, 77.400], ["M9", 231.475, 79.000], ["M9", 231.475, 80.600], ["M9", 231.475, 82.200], ["M9", 231.475, 117.800], ["M9", 231.475, 119.400], ["M9", 231.475, 121.000], ["M9", 231.475, 122.600], ["M9", 231.475, 124.200], ["M9", 231.475, 125.800], ["M9", 231.475, 127.400], ["M9", 231.475, 129.000], ["M9", 231.475, 130.600], ["M9", 231.475, 132.200], ["M9", 225.225, 17.800], ["M9", 225.225, 19.400], ["M9", 225.225, 21.000], ["M9", 225.225, 22.600], ["M9", 225.225, 24.200], ["M9", 225.225, 25.800], ["M9", 225.225, 27.400], ["M9", 225.225, 29.000], ["M9", 225.225, 30.600], ["M9", 225.225, 32.200], ["M9", 225.225, 67.800], ["M9", 225.225, 69.400], ["M9", 225.225, 71.000], ["M9", 225.225, 72.600], ["M9", 225.225, 74.200], ["M9", 225.225, 75.800], ["M9", 225.225, 77.400], ["M9", 225.225, 79.000], ["M9", 225.225, 80.600], ["M9", 225.225, 82.200], ["M9", 225.225, 117.800], ["M9", 225.225, 119.400], ["M9", 225.225, 121.000], ["M9", 225.225, 122.600], ["M9", 225.225, 124.200], ["M9", 225.225, 125.800], ["M9", 225.225, 127.400], ["M9", 225.225, 129.000], ["M9", 225.225, 130.600], ["M9", 225.225, 132.200], ["M9", 218.975, 17.800], ["M9", 218.975, 19.400], ["M9", 218.975, 21.000], ["M9", 218.975, 22.600], ["M9", 218.975, 24.200], ["M9", 218.975, 25.800], ["M9", 218.975, 27.400], ["M9", 218.975, 29.000], ["M9", 218.975, 30.600], ["M9", 218.975, 32.200], ["M9", 218.975, 67.800], ["M9", 218.975, 69.400], ["M9", 218.975, 71.000], ["M9", 218.975, 72.600], ["M9", 218.975, 74.200], ["M9", 218.975, 75.800], ["M9", 218.975, 77.400], ["M9", 218.975, 79.000], ["M9", 218.975, 80.600], ["M9", 218.975, 82.200], ["M9", 218.975, 117.800], ["M9", 218.975, 119.400], ["M9", 218.975, 121.000], ["M9", 218.975, 122.600], ["M9", 218.975, 124.200], ["M9", 218.975, 125.800], ["M9", 218.975, 127.400], ["M9", 218.975, 129.000], ["M9", 218.975, 130.600], ["M9", 218.975, 132.200], ["M9", 181.475, 17.800], ["M9", 181.475, 19.400], ["M9", 181.475, 21.000], ["M9", 181.475, 22.600], ["M9", 181.475, 24.200], ["M9", 181.475, 25.800], ["M9", 181.475, 27.400], ["M9", 181.475, 29.000], ["M9", 181.475, 30.600], ["M9", 181.475, 32.200], ["M9", 181.475, 67.800], ["M9", 181.475, 69.400], ["M9", 181.475, 71.000], ["M9", 181.475, 72.600], ["M9", 181.475, 74.200], ["M9", 181.475, 75.800], ["M9", 181.475, 77.400], ["M9", 181.475, 79.000], ["M9", 181.475, 80.600], ["M9", 181.475, 82.200], ["M9", 181.475, 117.800], ["M9", 181.475, 119.400], ["M9", 181.475, 121.000], ["M9", 181.475, 122.600], ["M9", 181.475, 124.200], ["M9", 181.475, 125.800], ["M9", 181.475, 127.400], ["M9", 181.475, 129.000], ["M9", 181.475, 130.600], ["M9", 181.475, 132.200], ["M9", 175.225, 17.800], ["M9", 175.225, 19.400], ["M9", 175.225, 21.000], ["M9", 175.225, 22.600], ["M9", 175.225, 24.200], ["M9", 175.225, 25.800], ["M9", 175.225, 27.400], ["M9", 175.225, 29.000], ["M9", 175.225, 30.600], ["M9", 175.225, 32.200], ["M9", 175.225, 67.800], ["M9", 175.225, 69.400], ["M9", 175.225, 71.000], ["M9", 175.225, 72.600], ["M9", 175.225, 74.200], ["M9", 175.225, 75.800], ["M9", 175.225, 77.400], ["M9", 175.225, 79.000], ["M9", 175.225, 80.600], ["M9", 175.225, 82.200], ["M9", 175.225, 117.800], ["M9", 175.225, 119.400], ["M9", 175.225, 121.000], ["M9", 175.225, 122.600], ["M9", 175.225, 124.200], ["M9", 175.225, 125.800], ["M9", 175.225, 127.400], ["M9", 175.225, 129.000], ["M9", 175.225, 130.600], ["M9", 175.225, 132.200], ["M9", 168.975, 17.800], ["M9", 168.975, 19.400], ["M9", 168.975, 21.000], ["M9", 168.975, 22.600], ["M9", 168.975, 24.200], ["M9", 168.975, 25.800], ["M9", 168.975, 27.400], ["M9", 168.975, 29.000], ["M9", 168.975, 30.600], ["M9", 168.975, 32.200], ["M9", 168.975, 67.800], ["M9", 168.975, 69.400], ["M9", 168.975, 71.000], ["M9", 168.975, 72.600], ["M9", 168.975, 74.200], ["M9", 168.975, 75.800], ["M9", 168.975, 77.400], ["M9", 168.975, 79.000], ["M9", 168.975, 80.600], ["M9", 168.975, 82.200], ["M9", 168.975, 117.800], ["M9", 168.975, 119.400], ["M9", 168.975, 121.000], ["M9", 168.975, 122.600], ["M9", 168.975, 124.200], ["M9", 168.975, 125.800], ["M9", 168.975, 127.400], ["M9", 168.975, 129.000], ["M9", 168.975, 130.600], ["M9", 168.975, 132.200], ["M9", 131.475, 17.800], ["M9", 131.475, 19.400], ["M9", 131.475, 21.000], ["M9", 131.475, 22.600], ["M9", 131.475, 24.200], ["M9", 131.475, 25.800], ["M9", 131.475, 27.400], ["M9", 131.475, 29.000], ["M9", 131.475, 30.600], ["M9", 131.475, 32.200], ["M9", 131.475, 67.800], ["M9", 131.475, 69.400], ["M9", 131.475, 71.000], ["M9", 131.475, 72.600], ["M9", 131.475, 74.200], ["M9", 131.475, 75.800], ["M9", 131.475, 77.400], ["M9", 131.475, 79.000], ["M9", 131.475, 80.600], ["M9", 131.475, 82.200], ["M9", 131.475, 117.800], ["M9", 131.475, 119.400], ["M9", 131.475, 121.000], ["M9", 131.475, 122.600], ["M9", 131.475, 124.200], ["M9", 131.475, 125.800], ["M9", 131.475, 127.400], ["M9", 131.475, 129.000], ["M9", 131.475, 130.600], ["M9", 131.475, 132.200], ["M9", 125.225, 17.800], ["M9", 125.225, 19.400], ["M9", 125.225, 21.000], ["M9", 125.225, 22.600], ["M9", 125.225, 24.200], ["M9", 125.225, 25.800], ["M9", 125.225, 27.400], ["M9", 125.225, 29.000], ["M9", 125.225, 30.600], ["M9", 125.225, 32.200], ["M9", 125.225, 67.800], ["M9", 125.225, 69.400], ["M9", 125.225, 71.000], ["M9", 125.225, 72.600], ["M9", 125.225, 74.200], ["M9", 125.225, 75.800], ["M9", 125.225, 77.400], ["M9", 125.225, 79.000], ["M9", 125.225, 80.600], ["M9", 125.225, 82.200], ["M9", 125.225, 117.800], ["M9", 125.225, 119.400], ["M9", 125.225, 121.000], ["M9", 125.225, 122.600], ["M9", 125.225, 124.200], ["M9", 125.225, 125.800], ["M9", 125.225, 127.400], ["M9", 125.225, 129.000], ["M9", 125.225, 130.600], ["M9", 125.225, 132.200], ["M9", 118.975, 17.800], ["M9", 118.975, 19.400], ["M9", 118.975, 21.000], ["M9", 118.975, 22.600], ["M9", 118.975, 24.200], ["M9", 118.975, 25.800], ["M9", 118.975, 27.400], ["M9", 118.975, 29.000], ["M9", 118.975, 30.600], ["M9", 118.975, 32.200], ["M9", 118.975, 67.800], ["M9", 118.975, 69.400], ["M9", 118.975, 71.000], ["M9", 118.975, 72.600], ["M9", 118.975, 74.200], ["M9", 118.975, 75.800], ["M9", 118.975, 77.400], ["M9", 118.975, 79.000], ["M9", 118.975, 80.600], ["M9", 118.975, 82.200], ["M9", 118.975, 117.800], ["M9", 118.975, 119.400], ["M9", 118.975, 121.000], ["M9", 118.975, 122.600], ["M9", 118.975, 124.200], ["M9", 118.975, 125.800], ["M9", 118.975, 127.400], ["M9", 118.975, 129.000], ["M9", 118.975, 130.600], ["M9", 118.975, 132.200], ["M9", 81.475, 17.800], ["M9", 81.475, 19.400], ["M9", 81.475, 21.000], ["M9", 81.475, 22.600], ["M9", 81.475, 24.200], ["M9", 81.475, 25.800], ["M9", 81.475, 27.400], ["M9", 81.475, 29.000], ["M9", 81.475, 30.600], ["M9", 81.475, 32.200], ["M9", 81.475, 67.800], ["M9", 81.475, 69.400], ["M9", 81.475, 71.000], ["M9", 81.475, 72.600], ["M9", 81.475, 74.200], ["M9", 81.475, 75.800], ["M9", 81.475, 77.400], ["M9", 81.475, 79.000], ["M9", 81.475, 80.600], ["M9", 81.475, 82.200], ["M9", 81.475, 117.800], ["M9", 81.475, 119.400], ["M9", 81.475, 121.000], ["M9", 81.475, 122.600], ["M9", 81.475, 124.200], ["M9", 81.475, 125.800], ["M9", 81.475, 127.400], ["M9", 81.475, 129.000], ["M9", 81.475, 130.600], ["M9", 81.475, 132.200], ["M9", 75.225, 17.800], ["M9", 75.225, 19.400], ["M9", 75.225, 21.000], ["M9", 75.225, 22.600], ["M9", 75.225, 24.200], ["M9", 75.225, 25.800], ["M9", 75.225, 27.400], ["M9", 75.225, 29.000], ["M9", 75.225, 30.600], ["M9", 75.225, 32.200], ["M9", 75.225, 67.800], ["M9", 75.225, 69.400], ["M9", 75.225, 71.000], ["M9", 75.225, 72.600], ["M9", 75.225, 74.200], ["M9", 75.225, 75.800], ["M9", 75.225, 77.400], ["M9", 75.225, 79.000], ["M9", 75.225, 80.600], ["M9", 75.225, 82.200], ["M9", 75.225, 117.800], ["M9", 75.225, 119.400], ["M9", 75.225, 121.000], ["M9", 75.225, 122.600], ["M9", 75.225, 124.200], ["M9", 75.225, 125.800], ["M9", 75.225, 127.400], ["M9", 75.225, 129.000], ["M9", 75.225, 130.600], ["M9", 75.225, 132.200], ["M9", 68.975, 17.800], ["M9", 68.975, 19.400], ["M9", 68.975, 21.000], ["M9", 68.975, 22.600], ["M9", 68.975, 24.200], ["M9", 68.975, 25.800], ["M9", 68.975, 27.400], ["M9", 68.975, 29.000], ["M9", 68.975, 30.600], ["M9", 68.975, 32.200], ["M9", 68.975, 67.800], ["M9", 68.975, 69.400], ["M9", 68.975, 71.000], ["M9", 68.975, 72.600], ["M9", 68.975, 74.200], ["M9", 68.975, 75.800], ["M9", 68.975, 77.400], ["M9", 68.975, 79.000], ["M9", 68.975, 80.600], ["M9", 68.975, 82.200], ["M9", 68.975, 117.800], ["M9", 68.975, 119.400], ["M9", 68.975, 121.000], ["M9", 68.975, 122.600], ["M9", 68.975, 124.200], ["M9", 68.975, 125.800], ["M9", 68.975, 127.400], ["M9", 68.975, 129.000], ["M9", 68.975, 130.600], ["M9", 68.975, 132.200], ["M9", 31.475, 17.800], ["M9", 31.475, 19.400], ["M9", 31.475, 21.000], ["M9", 31.475, 22.600], ["M9", 31.475, 24.200], ["M9", 31.475, 25.800], ["M9", 31.475, 27.400], ["M9", 31.475, 29.000], ["M9", 31.475, 30.600], ["M9", 31.475, 32.200], ["M9", 31.475, 67.800], ["M9", 31.475, 69.400], ["M9", 31.475, 71.000], ["M9", 31.475, 72.600], ["M9", 31.475, 74.200], ["M9", 31.475, 75.800], ["M9", 31.475, 77.400], ["M9", 31.475, 79.000], ["M9", 31.475, 80.600], ["M9", 31.475, 82.200], ["M9", 31.475, 117.800], ["M9", 31.475, 119.400], ["M9", 31.475, 121.000], ["M9", 31.475, 122.600], ["M9", 31.475, 124.200], ["M9", 31.475, 125.800], ["M9", 31.475, 127.400], ["M9", 31.475, 129.000], ["M9", 31.475, 130.600], ["M9", 31.475, 132.200], ["M9", 25.225, 17.800], ["M9", 25.225, 19.400], ["M9", 25.225, 21.000], ["M9", 25.225, 22.600], ["M9", 25.225, 24.200], ["M9", 25.225, 25.800], ["M9", 25.225, 27.400], ["M9", 25.225, 29.000], ["M9", 25.225, 30.600], ["M9", 25.225, 32.200], ["M9", 25.225, 67.800], ["M9", 25.225, 69.400], ["M9", 25.225, 71.000], ["M9", 25.225, 72.600], ["M9", 25.225, 74.200], ["M9", 25.225, 75.800], ["M9", 25.225, 77.400], ["M9", 25.225, 79.000], ["M9", 25.225, 80.600], ["M9", 25.225, 82.200], ["M9", 25.225, 117.800], ["M9", 25.225, 119.400], ["M9", 25.225, 121.000], ["M9", 25.225, 122.600], ["M9", 25.225, 124.200], ["M9", 25.225, 125.800], ["M9", 25.225, 127.400], ["M9", 25.225, 129.000], ["M9", 25.225, 130.600], ["M9", 25.225, 132.200], ["M9", 18.975, 17.800], ["M9", 18.975, 19.400], ["M9", 18.975, 21.000], ["M9", 18.975, 22.600], ["M9", 18.975, 24.200], ["M9", 18.975, 25.800], ["M9", 18.975, 27.400], ["M9", 18.975, 29.000], ["M9", 18.975, 30.600], ["M9", 18.975, 32.200], ["M9", 18.975, 67.800], ["M9", 18.975, 69.400], ["M9", 18.975, 71.000], ["M9", 18.975, 72.600], ["M9", 18.975, 74.200], ["M9", 18.975, 75.800], ["M9", 18.975, 77.400], ["M9", 18.975, 79.000], ["M9", 18.975, 80.600], ["M9", 18.975, 82.200], ["M9", 18.975, 117.800], ["M9", 18.975, 119.400], ["M9", 18.975, 121.000], ["M9", 18.975, 122.600], ["M9", 18.975, 124.200], ["M9", 18.975, 125.800], ["M9", 18.975, 127.400], ["M9", 18.975, 129.000], ["M9", 18.975, 130.600], ["M9", 18.975, 132.200]]
sources.VSS = [["M9", 203.350, 2.400], ["M9", 203.350, 4.000], ["M9", 203.350, 5.600], ["M9", 203.350, 7.200], ["M9", 203.350, 42.800], ["M9", 203.350, 44.400], ["M9", 203.350, 46.000], ["M9", 203.350, 47.600], ["M9", 203.350, 49.200], ["M9", 203.350, 50.800], ["M9", 203.350, 52.400], ["M9", 203.350, 54.000], ["M9", 203.350, 55.600], ["M9", 203.350, 57.200], ["M9", 203.350, 92.800], ["M9", 203.350, 94.400], ["M9", 203.350, 96.000], ["M9", 203.350, 97.600], ["M9", 203.350, 99.200], ["M9", 203.350, 100.800], ["M9", 203.350, 102.400], ["M9", 203.350, 104.000], ["M9", 203.350, 105.600], ["M9", 203.350, 107.200], ["M9", 203.350, 142.800], ["M9", 203.350, 144.400], ["M9", 203.350, 146.000], ["M9", 203.350, 147.600], ["M9", 197.100, 2.400], ["M9", 197.100, 4.000], ["M9", 197.100, 5.600], ["M9", 197.100, 7.200], ["M9", 197.100, 42.800], ["M9", 197.100, 44.400], ["M9", 197.100, 46.000], ["M9", 197.100, 47.600], ["M9", 197.100, 49.200], ["M9", 197.100, 50.800], ["M9", 197.100, 52.400], ["M9", 197.100, 54.000], ["M9", 197.100, 55.600], ["M9", 197.100, 57.200], ["M9", 197.100, 92.800], ["M9", 197.100, 94.400], ["M9", 197.100, 96.000], ["M9", 197.100, 97.600], ["M9", 197.100, 99.200], ["M9", 197.100, 100.800], ["M9", 197.100, 102.400], ["M9", 197.100, 104.000], ["M9", 197.100, 105.600], ["M9", 197.100, 107.200], ["M9", 197.100, 142.800], ["M9", 197.100, 144.400], ["M9", 197.100, 146.000], ["M9", 197.100, 147.600], ["M9", 153.350, 2.400], ["M9", 153.350, 4.000], ["M9", 153.350, 5.600], ["M9", 153.350, 7.200], ["M9", 153.350, 42.800], ["M9", 153.350, 44.400], ["M9", 153.350, 46.000], ["M9", 153.350, 47.600], ["M9", 153.350, 49.200], ["M9", 153.350, 50.800], ["M9", 153.350, 52.400], ["M9", 153.350, 54.000], ["M9", 153.350, 55.600], ["M9", 153.350, 57.200], ["M9", 153.350, 92.800], ["M9", 153.350, 94.400], ["M9", 153.350, 96.000], ["M9", 153.350, 97.600], ["M9", 153.350, 99.200], ["M9", 153.350, 100.800], ["M9", 153.350, 102.400], ["M9", 153.350, 104.000], ["M9", 153.350, 105.600], ["M9", 153.350, 107.200], ["M9", 153.350, 142.800], ["M9", 153.350, 144.400], ["M9", 153.350, 146.000], ["M9", 153.350, 147.600], ["M9", 147.100, 2.400], ["M9", 147.100, 4.000], ["M9", 147.100, 5.600], ["M9", 147.100, 7.200], ["M9", 147.100, 42.800], ["M9", 147.100, 44.400], ["M9", 147.100, 46.000], ["M9", 147.100, 47.600], ["M9", 147.100, 49.200], ["M9", 147.100, 50.800], ["M9", 147.100, 52.400], ["M9", 147.100, 54.000], ["M9", 147.100, 55.600], ["M9", 147.100, 57.200], ["M9", 147.100, 92.800], ["M9", 147.100, 94.400], ["M9", 147.100, 96.000], ["M9", 147.100, 97.600], ["M9", 147.100, 99.200], ["M9", 147.100, 100.800], ["M9", 147.100, 102.400], ["M9", 147.100, 104.000], ["M9", 147.100, 105.600], ["M9", 147.100, 107.200], ["M9", 147.100, 142.800], ["M9", 147.100, 144.400], ["M9", 147.100, 146.000], ["M9", 147.100, 147.600], ["M9", 103.350, 2.400], ["M9", 103.350, 4.000], ["M9", 103.350, 5.600], ["M9", 103.350, 7.200], ["M9", 103.350, 42.800], ["M9", 103.350, 44.400], ["M9", 103.350, 46.000], ["M9", 103.350, 47.600], ["M9", 103.350, 49.200], ["M9", 103.350, 50.800], ["M9", 103.350, 52.400], ["M9", 103.350, 54.000], ["M9", 103.350, 55.600], ["M9", 103.350, 57.200], ["M9", 103.350, 92.800], ["M9", 103.350, 94.400], ["M9", 103.350, 96.000], ["M9", 103.350, 97.600], ["M9", 103.350, 99.200], ["M9", 103.350, 100.800], ["M9", 103.350, 102.400], ["M9", 103.350, 104.000], ["M9", 103.350, 105.600], ["M9", 103.350, 107.200], ["M9", 103.350, 142.800], ["M9", 103.350, 144.400], ["M9", 103.350, 146.000], ["M9", 103.350, 147.600], ["M9", 97.100, 2.400], ["M9", 97.100, 4.000], ["M9", 97.100, 5.600], ["M9", 97.100, 7.200], ["M9", 97.100, 42.800], ["M9", 97.100, 44.400], ["M9", 97.100, 46.000], ["M9", 97.100, 47.600], ["M9", 97.100, 49.200], ["M9", 97.100, 50.800], ["M9", 97.100, 52.400], ["M9", 97.100, 54.000], ["M9", 97.100, 55.600], ["M9", 97.100, 57.200], ["M9", 97.100, 92.800], ["M9", 97.100, 94.400], ["M9", 97.100, 96.000], ["M9", 97.100, 97.600], ["M9", 97.100, 99.200], ["M9", 97.100, 100.800], ["M9", 97.100, 102.400], ["M9", 97.100, 104.000], ["M9", 97.100, 105.600], ["M9", 97.100, 107.200], ["M9", 97.100, 142.800], ["M9", 97.100, 144.400], ["M9", 97.100, 146.000], ["M9", 97.100, 147.600], ["M9", 53.350, 2.400], ["M9", 53.350, 4.000], ["M9", 53.350, 5.600], ["M9", 53.350, 7.200], ["M9", 53.350, 42.800], ["M9", 53.350, 44.400], ["M9", 53.350, 46.000], ["M9", 53.350, 47.600], ["M9", 53.350, 49.200], ["M9", 53.350, 50.800], ["M9", 53.350, 52.400], ["M9", 53.350, 54.000], ["M9", 53.350, 55.600], ["M9", 53.350, 57.200], ["M9", 53.350, 92.800], ["M9", 53.350, 94.400], ["M9", 53.350, 96.000], ["M9", 53.350, 97.600], ["M9", 53.350, 99.200], ["M9", 53.350, 100.800], ["M9", 53.350, 102.400], ["M9", 53.350, 104.000], ["M9", 53.350, 105.600], ["M9", 53.350, 107.200], ["M9", 53.350, 142.800], ["M9", 53.350, 144.400], ["M9", 53.350, 146.000], ["M9", 53.350, 147.600], ["M9", 47.100, 2.400], ["M9", 47.100, 4.000], ["M9", 47.100, 5.600], ["M9", 47.100, 7.200], ["M9", 47.100, 42.800], ["M9", 47.100, 44.400], ["M9", 47.100, 46.000], ["M9", 47.100, 47.600], ["M9", 47.100, 49.200], ["M9", 47.100, 50.800], ["M9", 47.100, 52.400], ["M9", 47.100, 54.000], ["M9", 47.100, 55.600], ["M9", 47.100, 57.200], ["M9", 47.100, 92.800], ["M9", 47.100, 94.400], ["M9", 47.100, 96.000], ["M9", 47.100, 97.600], ["M9", 47.100, 99.200], ["M9", 47.100, 100.800], ["M9", 47.100, 102.400], ["M9", 47.100, 104.000], ["M9", 47.100, 105.600], ["M9", 47.100, 107.200], ["M9", 47.100, 142.800], ["M9", 47.100, 144.400], ["M9", 47.100, 146.000], ["M9", 47.100, 147.600], ["M9", 3.350, 2.400], ["M9", 3.350, 4.000], ["M9", 3.350, 5.600], ["M9", 3.350, 7.200], ["M9", 3.350, 42.800], ["M9", 3.350, 44.400], ["M9", 3.350, 46.000], ["M9", 3.350, 47.600], ["M9", 3.350, 49.200], ["M9", 3.350, 50.800], ["M9", 3.350, 52.400], ["M9", 3.350, 54.000], ["M9", 3.350, 55.600], ["M9", 3.350, 57.200], ["M9", 3.350, 92.800], ["M9", 3.350, 94.400], ["M9", 3.350, 96.000], ["M9", 3.350, 97.600], ["M9", 3.350, 99.200], ["M9", 3.350, 100.800], ["M9", 3.350, 102.400], ["M9", 3.350, 104.000], ["M9", 3.350, 105.600], ["M9", 3.350, 107.200], ["M9", 3.350, 142.800], ["M9", 3.350, 144.400], ["M9", 3.350, 146.000], ["M9", 3.350, 147.600]]
