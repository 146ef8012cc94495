# ============================================================================
# ut_track_finder.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/ut_track_finder.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ut_track_finder.v"
odb   = "build/ut_track_finder/final.odb"
gds   = "build/ut_track_finder/final.gds"

# ============================================================================
# Outline and pins of release 1.0
# ============================================================================
# make check-pins compares the final DEF's die, rows and pins with
# signoff/release-1.0-pins.def. The frozen check cannot take that file as its
# start, since it stops on a start that holds no cell.

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has the single-port RAM's ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = [
  "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
  "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
  "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "no register has a field above bit 15, and unused bits read 0"

[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has a field above bit 15, and writes to unused bits are ignored"

[[allow]]
what   = "unread_input"
names  = [
  "hit0_data[0]", "hit0_data[1]", "hit0_data[2]", "hit0_data[3]", "hit0_data[4]", "hit0_data[5]",
  "hit0_data[6]", "hit0_data[7]", "hit0_data[8]", "hit0_data[9]", "hit0_data[10]", "hit0_data[11]",
  "hit0_data[12]", "hit0_data[13]", "hit0_data[14]", "hit0_data[15]", "hit3_data[0]", "hit3_data[1]",
  "hit3_data[2]", "hit3_data[3]", "hit3_data[4]", "hit3_data[5]", "hit3_data[6]", "hit3_data[7]",
  "hit3_data[8]", "hit3_data[9]", "hit3_data[10]", "hit3_data[11]", "hit3_data[12]", "hit3_data[13]",
  "hit3_data[14]", "hit3_data[15]",
]
reason = "the x layers use only the position field of the hit word"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the core_clk and apb_clk flops of one scan chain"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "reset pins, asynchronous at the pin, each through a two-flop synchronizer in every domain it clears"

[[crossing]]
scheme = "other"
from   = ["u_apb_slave.*"]
to     = ["scan_out[2]"]
reason = "chain 2 ends on an apb_clk flop, which drives only the scan output pin; in func mode nothing inside samples that pin, and the tester reads it in shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req_q*", "u_config.ack_q*"]
reason = "four-phase request and acknowledge levels between apb_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.addr_q*", "u_apb_slave.wdata_q*", "u_apb_slave.write_q*", "u_config.rdata_q*", "u_config.err_q*"]
reason = "held by the sending side for the whole handshake and captured after the synchronized request or acknowledge"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
