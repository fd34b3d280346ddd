# Written by scripts/eco_frozen.py from the start and final DEF of the frame status ECO.
[frozen]
start = "build/gsp/eco/gsp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds FRAME_STATUS to the routed database of release 1.1, which keeps its ports, pins, outline, placed cells and clock tree. The cells removed are the old fan-in cone of the read data register, u_regs.core_rdata, which drives nothing once the cone of the patched RTL takes its place. The clock tree gains the 36 frame status flops, their two clock gates and the buffers between each gate and its flops, four under the count gate and one under the sample gate"
except = [
    # removed: the old read data cone (230 cells)
    "_26816_",
    "_26817_",
    "_26818_",
    "_26821_",
    "_26822_",
    "_26823_",
    "_26825_",
    "_26836_",
    "_26837_",
    "_26839_",
    "_26841_",
    "_26842_",
    "_26845_",
    "_26848_",
    "_26849_",
    "_26850_",
    "_26851_",
    "_26852_",
    "_26853_",
    "_26854_",
    "_26855_",
    "_26858_",
    "_26861_",
    "_26862_",
    "_26863_",
    "_26866_",
    "_26867_",
    "_26868_",
    "_26869_",
    "_26870_",
    "_26871_",
    "_26872_",
    "_26873_",
    "_26874_",
    "_26875_",
    "_26876_",
    "_26877_",
    "_26882_",
    "_26883_",
    "_26886_",
    "_26887_",
    "_26888_",
    "_26889_",
    "_26890_",
    "_26891_",
    "_26895_",
    "_26896_",
    "_26897_",
    "_26900_",
    "_26901_",
    "_26902_",
    "_26903_",
    "_26904_",
    "_26905_",
    "_26906_",
    "_26907_",
    "_26908_",
    "_26909_",
    "_26910_",
    "_26911_",
    "_26912_",
    "_26913_",
    "_26914_",
    "_26915_",
    "_26916_",
    "_26917_",
    "_26918_",
    "_26921_",
    "_26922_",
    "_26923_",
    "_26924_",
    "_26925_",
    "_26926_",
    "_26927_",
    "_26928_",
    "_26929_",
    "_26930_",
    "_26931_",
    "_26933_",
    "_26934_",
    "_26935_",
    "_26936_",
    "_26937_",
    "_26940_",
    "_26941_",
    "_26943_",
    "_26944_",
    "_26945_",
    "_26946_",
    "_26947_",
    "_26948_",
    "_26949_",
    "_26950_",
    "_26951_",
    "_26952_",
    "_26954_",
    "_26955_",
    "_26956_",
    "_26957_",
    "_26958_",
    "_26959_",
    "_26960_",
    "_26961_",
    "_26962_",
    "_26963_",
    "_26964_",
    "_26965_",
    "_26966_",
    "_26967_",
    "_26968_",
    "_26969_",
    "_26970_",
    "_26971_",
    "_26972_",
    "_26973_",
    "_26974_",
    "_26975_",
    "_26977_",
    "_26978_",
    "_26979_",
    "_26980_",
    "_26981_",
    "_26982_",
    "_26983_",
    "_26984_",
    "_26985_",
    "_26986_",
    "_26987_",
    "_26988_",
    "_26989_",
    "_26990_",
    "_26991_",
    "_26992_",
    "_26993_",
    "_26994_",
    "_26995_",
    "_26996_",
    "_26997_",
    "_26998_",
    "_26999_",
    "_27000_",
    "_27001_",
    "_27002_",
    "_27003_",
    "_27004_",
    "_27005_",
    "_27006_",
    "_27007_",
    "_27008_",
    "_27009_",
    "_27010_",
    "_27011_",
    "_27012_",
    "_27013_",
    "_27014_",
    "_27015_",
    "_27016_",
    "_27017_",
    "_27018_",
    "_27019_",
    "_27020_",
    "_27021_",
    "_27022_",
    "_27023_",
    "_27024_",
    "_27025_",
    "_27026_",
    "_27027_",
    "_27028_",
    "_27029_",
    "_27030_",
    "_27031_",
    "_27032_",
    "_27033_",
    "_27034_",
    "_27035_",
    "_27036_",
    "_27037_",
    "_27038_",
    "_27039_",
    "_27040_",
    "_27041_",
    "_27042_",
    "_27043_",
    "_27044_",
    "_27045_",
    "_27046_",
    "_27047_",
    "_27048_",
    "_27049_",
    "_27050_",
    "fanout10217",
    "fanout11426",
    "rebuffer3931",
    "rebuffer3932",
    "rebuffer3933",
    "rebuffer3934",
    "rebuffer3994",
    "rebuffer3995",
    "rebuffer3996",
    "rebuffer3997",
    "rebuffer3998",
    "rebuffer3999",
    "rebuffer4000",
    "rebuffer4001",
    "rebuffer4002",
    "rebuffer4003",
    "rebuffer4004",
    "rebuffer4005",
    "rebuffer4006",
    "rebuffer4007",
    "rebuffer4008",
    "rebuffer4085",
    "rebuffer4165",
    "rebuffer4166",
    "rebuffer4167",
    "rebuffer4168",
    "rebuffer4169",
    "rebuffer4170",
    "rebuffer4171",
    "rebuffer4295",
    "rebuffer4296",
    "rebuffer4297",
    "rebuffer8133",
    "rebuffer8134",
    "rebuffer8135",
    "rebuffer8136",
    "rebuffer8243",
    "rebuffer8245",
    "rebuffer8330",
    # added to the clock tree (43 cells)
    "eco_clock_12",
    "eco_clock_13",
    "eco_clock_14",
    "eco_clock_15",
    "eco_clock_16",
    "u_frame_status.active_count[0]$_DFF_PN0_",
    "u_frame_status.active_count[10]$_DFF_PN0_",
    "u_frame_status.active_count[11]$_DFF_PN0_",
    "u_frame_status.active_count[12]$_DFF_PN0_",
    "u_frame_status.active_count[13]$_DFF_PN0_",
    "u_frame_status.active_count[14]$_DFF_PN0_",
    "u_frame_status.active_count[15]$_DFF_PN0_",
    "u_frame_status.active_count[16]$_DFF_PN0_",
    "u_frame_status.active_count[17]$_DFF_PN0_",
    "u_frame_status.active_count[18]$_DFF_PN0_",
    "u_frame_status.active_count[19]$_DFF_PN0_",
    "u_frame_status.active_count[1]$_DFF_PN0_",
    "u_frame_status.active_count[20]$_DFF_PN0_",
    "u_frame_status.active_count[21]$_DFF_PN0_",
    "u_frame_status.active_count[2]$_DFF_PN0_",
    "u_frame_status.active_count[3]$_DFF_PN0_",
    "u_frame_status.active_count[4]$_DFF_PN0_",
    "u_frame_status.active_count[5]$_DFF_PN0_",
    "u_frame_status.active_count[6]$_DFF_PN0_",
    "u_frame_status.active_count[7]$_DFF_PN0_",
    "u_frame_status.active_count[8]$_DFF_PN0_",
    "u_frame_status.active_count[9]$_DFF_PN0_",
    "u_frame_status.frame_count[0]$_DFFE_PN0P_",
    "u_frame_status.frame_count[1]$_DFFE_PN0P_",
    "u_frame_status.frame_count[2]$_DFFE_PN0P_",
    "u_frame_status.frame_count[3]$_DFFE_PN0P_",
    "u_frame_status.frame_count[4]$_DFFE_PN0P_",
    "u_frame_status.frame_count[5]$_DFFE_PN0P_",
    "u_frame_status.frame_count[6]$_DFFE_PN0P_",
    "u_frame_status.frame_count[7]$_DFFE_PN0P_",
    "u_frame_status.handed$_DFF_PN0_",
    "u_frame_status.handed_active[0]$_DFF_PN0_",
    "u_frame_status.handed_active[1]$_DFF_PN0_",
    "u_frame_status.handed_active[2]$_DFF_PN0_",
    "u_frame_status.handed_active[3]$_DFF_PN0_",
    "u_frame_status.handed_first$_DFF_PN0_",
    "u_frame_status.u_count_gate.u_cell",
    "u_frame_status.u_sample_gate.u_cell",
]
