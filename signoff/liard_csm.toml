# ============================================================================
# liard_csm.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/liard_csm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/liard_csm/1_synth.v"
odb   = "build/liard_csm/final.odb"
gds   = "build/liard_csm/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/liard_csm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/liard_csm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "csm_band"
lef  = "build/csm_band/abstract/csm_band.lef"
gds  = "build/csm_band/final.gds"
lib  = { slow = "build/csm_band/abstract/csm_band_slow.lib", typical = "build/csm_band/abstract/csm_band_typ.lib", fast = "build/csm_band/abstract/csm_band_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; test_mode only bypasses reset synchronizers and opens clock gates"

# Reset release is synchronized in functional mode. In shift mode
# test_mode passes the raw resets round the synchronizers, so that the
# tester holds them inactive while the chains shift.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop csm_reset_sync chains in their own domains"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode; the tester holds both resets inactive while the chains shift"

# Clock-domain crossings of the APB bridge. The request level and the busy
# and interrupt levels pass through two-flop synchronizers; the request
# fields and the read data are held while their level is up and are taken
# only once the synchronized level says so.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.busy_reg", "u_apb_bridge.request_reg", "u_core_regs.irq_reg"]
reason = "levels that change once per transfer or interrupt, through csm_sync two-flop synchronizers u_busy_sync, u_request_sync and u_irq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.write_reg", "u_apb_bridge.wdata_reg", "u_apb_bridge.strb_reg", "u_apb_bridge.address_reg"]
to     = ["u_apb_bridge.core_write_reg", "u_apb_bridge.core_wdata_reg", "u_apb_bridge.core_strb_reg", "u_apb_bridge.core_addr_reg"]
reason = "request fields held in pclk while request_reg is high, taken in clk_core on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.rdata_reg"]
to     = ["u_apb_slave.prdata_reg"]
reason = "read data held in clk_core while busy is low, taken in pclk once the synchronized busy level has fallen"

# The core's synchronized reset is also the data of the APB side's
# core-in-reset flag. Each slice's synchronized reset drives its partition's
# rst_n in clk_core, a timed path that is no crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2_reg"]
reason = "level that changes only at a core reset, into pclk through the csm_sync two-flop synchronizer u_apb_bridge.u_core_reset_flag"

# Scan ports change only while the chains shift.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_band*.scan_in"]
modes  = ["func"]
reason = "scan inputs are held while scan_en is 0 and reach the partitions' chains only in shift mode"

# APB inputs the bridge does not decode.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts on apb_psel in the setup phase and apb_pready stays low until it ends, so the access phase needs no decode of apb_penable"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers make no distinction of privilege, security or access type"

# Port budgets that the specification's limits leave open: drivers of the
# clock, reset and test pins in every mode, the scan ports in functional
# mode, and every functional port in shift mode (10 ns of the 40 ns period).
[[timing.port]]
name   = "clk_core"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_core_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# The kit's extra rules are left out at this level, as a release run of a
# block over 10,000 cells leaves them out. On top-signoff-6 the flat GDS
# (four partitions) had one extra deck still running after five hours. Each
# partition's own run keeps them, on the same partition GDS.
[decks]
extra_rules = false
