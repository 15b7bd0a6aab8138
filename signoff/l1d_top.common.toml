# Each tool's own time-out, doubled so that a machine 2.5 times slower than the one the runs were
# measured on still finishes every tool run.
patience = 2

# Views of the routed partition. Make passes the abstract of the placed partition instead while the
# partition is not routed.
[vars]
part_views = "build/l1d_part/views"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "l1d_part"
lef = "$part_views/l1d_part.lef"
gds = "build/l1d_part/6_final.gds"
lib = { slow = "$part_views/l1d_part_SS.lib", typical = "$part_views/l1d_part_TT.lib", fast = "$part_views/l1d_part_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l1d_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/l1d_top_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are put in after the floorplan and the chains stitched after global placement, through the partitions' segments, whose scan_in the RTL ties low and which no register takes while scan_en is low"

# PORT BUDGETS
# While the chains shift, the tester drives and strobes the functional ports like the scan ports.
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*", "fill_*", "inv_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while its clock is low, stands wherever a chain changes clock and behind each partition segment"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the registers answer every transfer OKAY, as the interface states; unmapped words read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]", "ld0_req_addr[0]", "ld0_req_addr[1]",
    "ld0_req_addr[2]", "ld1_req_addr[0]", "ld1_req_addr[1]", "ld1_req_addr[2]", "st_req_addr[0]", "st_req_addr[1]",
    "st_req_addr[2]", "st_req_addr[14]", "st_req_addr[15]", "st_req_addr[16]", "st_req_addr[17]",
    "st_req_addr[18]", "st_req_addr[19]", "st_req_addr[20]", "st_req_addr[21]", "st_req_addr[22]",
    "st_req_addr[23]", "st_req_addr[24]", "st_req_addr[25]", "st_req_addr[26]", "st_req_addr[27]",
    "st_req_addr[28]", "st_req_addr[29]", "st_req_addr[30]", "st_req_addr[31]", "st_req_addr[32]",
    "st_req_addr[33]", "st_req_addr[34]", "st_req_addr[35]", "st_req_addr[36]", "st_req_addr[37]",
    "st_req_addr[38]", "st_req_addr[39]", "st_req_addr[40]", "st_req_addr[41]", "st_req_addr[42]",
    "st_req_addr[43]", "st_req_addr[44]", "st_req_addr[45]"]
reason = "registers are words of 32-bit transfers, sequential and first transfers are alike, loads return whole doublewords, and a store's way comes with it, so its tag bits above the set are not needed"

# CROSSINGS
# The register crossing is a four-phase handshake, and the AHB side's reset state, MBIST start and done
# are levels; each of these enters a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request", "u_regs.u_core.acknowledge", "u_regs.u_ahb.live", "u_test_ctrl.done_all", "u_test_ctrl.u_tap.start_pulse"]
reason = "request and acknowledge of the register crossing's handshake, the AHB side's reset state that keeps the crossing shut until its request is the slave's own, and the MBIST done and start levels"

[[crossing]]
scheme = "other"
from = ["u_regs.u_ahb.request_write", "u_regs.u_ahb.request_wdata", "u_regs.u_ahb.request_address"]
to = ["u_regs.u_core.command_write", "u_regs.u_core.command_wdata", "u_regs.u_core.command_address"]
reason = "held data: the bus side sets the command before it raises the request and holds it until the acknowledge returns, and the core side takes it in the cycle after the synchronized request rises"

[[crossing]]
scheme = "other"
from = ["u_regs.u_core.response_data"]
to = ["u_regs.u_ahb.ahb_hrdata"]
reason = "held data: the core side sets the read data before it raises the acknowledge and holds it until the request falls, and the bus side takes it once the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["u_part*.mbist_fail", "u_test_ctrl.u_march.fail"]
to = ["u_test_ctrl.u_tap.data_shift"]
reason = "the fail bits hold still from done until the next start, and the TAP captures them only after done has passed its synchronizer into tck; the bench's mbist run and the MBIST check read them through the TAP"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "scan_mode is held low in these modes, so each reset port reaches the registers only through a two-flop reset synchronizer (u_core_reset for rst_n, u_ahb_reset in hclk and u_ahb_reset_core in clk for hresetn); the scan bypass that synthesis folded into the registers' reset logic is off"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously with trst_n; the TAP's flops are off the scan chains and their release is bounded by one tck period"
