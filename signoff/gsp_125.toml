# Release 1.3: gsp_125, the 125 MHz speed grade of release 1.2's function, implemented afresh from
# synthesis at an 8.0 ns core period. The design file is the one make writes from the patched copy
# of gsp_eco, with every bench run at +period_ns=8.0 and the speed grade's seeded runs.
include = ["signoff/gsp_125.limits.toml", "signoff/chip_grid_sources.toml"]
design = "build/gsp_125/design.json"

[files]
synth = "build/gsp_125/synth/gsp.v"
def = "build/gsp_125/final/gsp.def"
gds = "build/gsp_125/final/gsp.gds"

[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# The functional constraints take the core period from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/gsp_func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, the 36 frame status flops and the 188 spare flops among them from the start: seven chains on core_clk of 705 and 706 flops and one on reg_clk of 89. The RTL ties scan_out low and reads no scan_in"

# power and drop over the workload's steady streaming, not its table loads
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# The speed grade drops into the slot of release 1.2: its ports, pins, pin order and outline are
# those of release 1.2's final layout.
[frozen]
start = "build/gsp_eco/final/gsp.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 125 MHz speed grade takes the chip slot of release 1.2, so chip integration reuses its routes to the block; everything inside the outline is implemented afresh"
