# Written by scripts/eco_frozen.py from the start and final DEF of the frame status ECO.
[frozen]
start = "build/gsp/eco/gsp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds FRAME_STATUS to the routed database of release 1.1, which keeps its ports, pins, outline, placed cells and clock tree. The cells removed are the old fan-in cone of the read data register, u_regs.core_rdata, which drives nothing once the cone of the patched RTL takes its place. The clock tree gains the 36 frame status flops, their two clock gates and the buffers between each gate and its flops, four under the count gate and one under the sample gate"
except = [
    # removed: the old read data cone (236 cells)
    "_26558_",
    "_26559_",
    "_26560_",
    "_26563_",
    "_26566_",
    "_26567_",
    "_26576_",
    "_26577_",
    "_26580_",
    "_26583_",
    "_26584_",
    "_26585_",
    "_26586_",
    "_26587_",
    "_26588_",
    "_26589_",
    "_26590_",
    "_26591_",
    "_26592_",
    "_26593_",
    "_26594_",
    "_26595_",
    "_26596_",
    "_26597_",
    "_26598_",
    "_26599_",
    "_26600_",
    "_26601_",
    "_26602_",
    "_26608_",
    "_26609_",
    "_26610_",
    "_26611_",
    "_26612_",
    "_26618_",
    "_26619_",
    "_26622_",
    "_26629_",
    "_26630_",
    "_26631_",
    "_26632_",
    "_26633_",
    "_26634_",
    "_26637_",
    "_26640_",
    "_26641_",
    "_26642_",
    "_26643_",
    "_26644_",
    "_26645_",
    "_26648_",
    "_26649_",
    "_26650_",
    "_26651_",
    "_26652_",
    "_26653_",
    "_26654_",
    "_26655_",
    "_26656_",
    "_26657_",
    "_26658_",
    "_26659_",
    "_26660_",
    "_26661_",
    "_26662_",
    "_26663_",
    "_26664_",
    "_26665_",
    "_26666_",
    "_26667_",
    "_26668_",
    "_26669_",
    "_26670_",
    "_26671_",
    "_26672_",
    "_26673_",
    "_26674_",
    "_26675_",
    "_26676_",
    "_26678_",
    "_26679_",
    "_26680_",
    "_26681_",
    "_26683_",
    "_26684_",
    "_26685_",
    "_26686_",
    "_26687_",
    "_26688_",
    "_26689_",
    "_26690_",
    "_26691_",
    "_26692_",
    "_26693_",
    "_26694_",
    "_26695_",
    "_26698_",
    "_26699_",
    "_26700_",
    "_26701_",
    "_26702_",
    "_26703_",
    "_26704_",
    "_26705_",
    "_26706_",
    "_26707_",
    "_26708_",
    "_26709_",
    "_26710_",
    "_26711_",
    "_26712_",
    "_26713_",
    "_26714_",
    "_26715_",
    "_26716_",
    "_26718_",
    "_26719_",
    "_26720_",
    "_26723_",
    "_26724_",
    "_26725_",
    "_26726_",
    "_26727_",
    "_26728_",
    "_26729_",
    "_26730_",
    "_26731_",
    "_26732_",
    "_26733_",
    "_26734_",
    "_26735_",
    "_26736_",
    "_26737_",
    "_26738_",
    "_26739_",
    "_26740_",
    "_26741_",
    "_26742_",
    "_26743_",
    "_26744_",
    "_26745_",
    "_26746_",
    "_26747_",
    "_26748_",
    "_26749_",
    "_26750_",
    "_26751_",
    "_26752_",
    "_26753_",
    "_26754_",
    "_26755_",
    "_26756_",
    "_26757_",
    "_26758_",
    "_26759_",
    "_26760_",
    "_26761_",
    "_26762_",
    "_26763_",
    "_26764_",
    "_26765_",
    "_26766_",
    "_26767_",
    "_26768_",
    "_26769_",
    "_26770_",
    "_26771_",
    "_26772_",
    "_26773_",
    "_26774_",
    "_26775_",
    "_26776_",
    "_26777_",
    "_26778_",
    "_26779_",
    "_26780_",
    "_26781_",
    "_26782_",
    "_26783_",
    "_26784_",
    "_26785_",
    "_26786_",
    "_26787_",
    "_26788_",
    "_26789_",
    "_26790_",
    "_26791_",
    "_26792_",
    "_26793_",
    "_26794_",
    "_26795_",
    "_26796_",
    "_26797_",
    "_26798_",
    "_26799_",
    "_26800_",
    "_26801_",
    "_26802_",
    "_26803_",
    "_26804_",
    "fanout10098",
    "rebuffer2190",
    "rebuffer2711",
    "rebuffer3986",
    "rebuffer3987",
    "rebuffer3988",
    "rebuffer3989",
    "rebuffer3990",
    "rebuffer3991",
    "rebuffer4080",
    "rebuffer4081",
    "rebuffer4262",
    "rebuffer4263",
    "rebuffer4264",
    "rebuffer4265",
    "rebuffer4266",
    "rebuffer4267",
    "rebuffer4268",
    "rebuffer4269",
    "rebuffer6507",
    "rebuffer6508",
    "rebuffer6650",
    "rebuffer8984",
    "rebuffer8985",
    "rebuffer8986",
    "rebuffer8987",
    "rebuffer8988",
    "rebuffer8989",
    "rebuffer9014",
    "rebuffer9015",
    "rebuffer9016",
    "rebuffer9017",
    "rebuffer9018",
    "rebuffer9019",
    "rebuffer9106",
    "remap9665",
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
