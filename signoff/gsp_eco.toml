# Release 1.2: the frame status register, a functional ECO on the routed database of gsp. The design
# file is the patched copy that make writes, with its own RTL, bench and model. The [frozen] table,
# with its list of removed cells and added clock tree cells, is written by make from the ECO's
# start and final DEF.
include = ["signoff/gsp_eco.limits.toml", "signoff/chip_grid_sources.toml", "signoff/gsp_eco_frozen.toml"]
design = "build/gsp_eco/design.json"

[files]
synth = "build/gsp_eco/synth/gsp.v"
def = "build/gsp_eco/final/gsp.def"
gds = "build/gsp_eco/final/gsp.gds"

[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/gsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "register port handshake levels, each through a two-flop gsp_sync. The request enters core_clk, and the acknowledge and the core reset state enter reg_clk. The two on the register side are also cleared at once by the core reset, so they are levels only while the core is out of reset, and the register side completes an access only then"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.hold_we", "u_host_port.hold_addr", "u_host_port.hold_wdata"]
reason = "held from the accepted request until the register side returns to idle, and copied by the core when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "stable while acknowledge is 1, and copied by the register side when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through gsp_reset_sync in the reset's own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
modes = ["func"]
reason = "the core reset also clears the register side's acknowledge and core-state synchronizers at once, so an acknowledge that a core reset cuts completes no access and reg_ack stays 0 while the core is in reset. Its release, on a core_clk edge, is not timed against reg_clk: the inputs of both synchronizers, the core's acknowledge and core_ready, are 0 while it is released, and core_ready rises a core cycle later, so either outcome of a release close to a reg_clk edge leaves them at 0"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the ECO splices its own 36 flops into chain 5 on core_clk, which grows from 674 to 710 flops. The RTL ties scan_out low and reads no scan_in"

# power and drop over the workload's steady streaming, not its table loads
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"


# the ECO's own bounds, twice the estimate of the run record made from the patched synthesis
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "nets_rerouted"
max = 1528
