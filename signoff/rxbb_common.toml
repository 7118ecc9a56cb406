include = "signoff/rxbb.limits.toml"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxbb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbb_shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset.stage_1"]
reason = "rst_n is asynchronous at the port and reaches only the two-flop synchronizer in rxbb_reset, which has no reset of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_request", "u_apb.u_sync_apb.stage_2[1]"]
reason = "the APB request and the APB side's view of the reset flag (main_reset_seen) enter clk through u_apb.u_sync_main"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.response_ack", "u_apb.main_busy", "u_apb.reset_flag", "u_results.results_pending"]
reason = "acknowledge, busy, the main-domain reset flag and results_pending enter apb_clk through u_apb.u_sync_apb"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_target", "u_apb.access_write", "u_apb.access_addr", "u_apb.access_wdata", "u_apb.access_strb"]
to = ["u_apb.mbus_target", "u_apb.mbus_write", "u_apb.mbus_addr", "u_apb.mbus_wdata", "u_apb.mbus_strb"]
reason = "the access is loaded in apb_clk only at a setup phase, never during an APB reset, so it is stable while the request is high and for at least an apb_clk cycle after it falls, and the main side loads it only when the synchronized request (request_seen) is seen in MAIN_IDLE, which lasts at most three clk edges after the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_rdata", "u_apb.apb_slverr"]
reason = "the response and its error bit, set for a memory-window access refused while the self-test runs, are loaded in clk only when the target answers (load_response), never during a main-domain reset, and held until the next access is answered, which follows the fall of the acknowledge; the APB side loads them only on finish, which follows the synchronized acknowledge (ack_seen)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_prot"]
reason = "the register map has no protected region, so the protection attribute is accepted and ignored"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = [
  "apb_strb[2]", "apb_strb[3]",
  "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]",
  "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]",
  "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]",
  "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]",
]
reason = "the widest writable field is RES_POP[8:0], so write data above bit 8 and the strobes of bytes 2 and 3 are never used"

[power]
workload = "test=workload"

# the extra rules run on one core and are left out of a release over 10,000 cells
[decks]
extra_rules = false
