# -----------------------------------------------------------------------------
# rlm_top_eco.toml : sign-off configuration of the T312 ECO layout
# -----------------------------------------------------------------------------
include = "signoff/rlm_top.limits.toml"
name    = "rlm_top-eco"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/rlm_top.v"
def   = "build/eco/final/rlm_top.def"
gds   = "build/eco/final/rlm_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rlm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlm_top_shift.sdc"]

# The layout is fixed, so its capture constraints add the hold exceptions
# generated from its capture analysis.
[[mode]]
name = "capture"
sdc  = ["constraints/rlm_top_capture.sdc", "constraints/capture/rlm_top_eco.tcl"]

# -----------------------------------------------------------------------------
# Scan port budgets
# -----------------------------------------------------------------------------
# The tester drives scan_in and strobes scan_out at half the scan period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In a capture cycle scan_en falls before the capture edge and rises after it
# (the RLM block specification, section 21).
[[timing.port]]
name      = ["scan_en"]
modes     = ["capture"]
input_ns  = [0.3, 8.5]

# In a capture cycle the tester applies the functional inputs 1.0 to 5.0 ns
# after a scan_clk edge and strobes the outputs 5.0 ns before the next.
[[timing.port]]
name      = ["fe1_pilot_*", "fe1_frame*", "fe2_pilot_*", "fe2_frame*", "ind1_*", "ind2_*",
             "ring_in_*", "ring_out_*", "*_rst_n"]
modes     = ["capture"]
input_ns  = [1.0, 5.0]
output_ns = [0.0, 5.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a cycle where it passes from one clock tree to the next"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
stages = 3
modes  = ["func"]
reason = "asynchronous core reset port, released by a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fe1_rst_n", "fe2_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous front-end and ring reset ports, each released by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hand*.request*", "u_hand*.src_reset_launch*", "u_mb_core.request*", "u_mb_core.src_reset_launch*"]
to     = ["u_hand*.u_request_sync.*", "u_hand*.u_peer_sync_dst.*", "u_mb_core.u_request_sync.*", "u_mb_core.u_peer_sync_dst.*"]
stages = 3
modes  = ["func"]
reason = "request and source reset levels of the four-phase handshakes into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mb_fe*.request*", "u_mb_fe*.src_reset_launch*"]
modes  = ["func"]
reason = "request and source reset levels of the ring mailbox handshakes into the front-end banks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hand*.acknowledge*", "u_hand*.dst_busy_launch*", "u_hand*.dst_reset_launch*",
          "u_mb_*.acknowledge*", "u_mb_*.dst_reset_launch*"]
modes  = ["func"]
reason = "acknowledge, busy and reset levels returned by the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest*.frame_toggle*"]
stages = 3
modes  = ["func"]
reason = "frame strobe toggles, synchronized into core_clk and edge-detected"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest*.g_descriptor*", "u_ingest*.run_count*", "u_ingest*.beat_count*"]
modes  = ["func"]
reason = "run descriptors and counts, held stable while the buffer handover request is raised"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.mb_write*", "u_ring.mb_addr*", "u_ring.mb_wdata*"]
modes  = ["func"]
reason = "ring mailbox address, write flag and data, held stable while the mailbox request is raised"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.mb_rdata*", "u_core_regs.mb_error*", "u_fe*_regs.mb_rdata*", "u_fe*_regs.mb_error*"]
modes  = ["func"]
reason = "bank read data and error flag, held stable from the acknowledge until the next access"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The ECO starts from release 1.0's final layout, and no release cell moves.
# The cells listed below are the only differences. The removed cells are the
# gates, repair buffers and remapped gates of the old cones of the changed
# registers, which drive nothing once those registers take their new cones.
# The added registers are the T312 timers, settings and requests, each hung
# on an existing leaf net of its own clock tree, which gains them as sinks.
# The ECO adds no clock gate. The names are those of the ECO's own list of
# changes (build/eco/final/changes.rpt, written by flow/eco.tcl), copied here
# from run 10, and must be copied again whenever the patch or the ECO file
# changes.
[frozen]
start  = "build/final/rlm_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "T312 ECO: old cones of the changed registers removed, new T312 registers added on existing clock leaves"
except = [
  # Registers added by the T312 change, new sinks of their clock trees
  "u_core_regs.g_group[1].t312_value[0]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[1]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[2]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[3]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[4]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[5]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[6]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_value[7]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[0]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[1]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[2]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[3]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[4]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[5]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[6]$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_value[7]$_SDFF_PP0_",
  "g_indication[0].u_indication.t312_timer[0]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[1]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[2]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[3]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[4]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[5]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[6]$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_timer[7]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[0]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[1]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[2]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[3]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[4]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[5]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[6]$_SDFFE_PP0P_",
  "g_indication[1].u_indication.t312_timer[7]$_SDFFE_PP0P_",
  "u_core_regs.t312_request[0]$_SDFF_PP0_",
  "u_core_regs.t312_request[1]$_SDFF_PP0_",
  "u_core_regs.g_group[1].t312_enable_value$_SDFF_PP0_",
  "u_core_regs.g_group[0].t312_enable_value$_SDFF_PP0_",
  "g_indication[1].u_indication.t312_running$_SDFFE_PP0P_",
  "g_indication[0].u_indication.t312_running$_SDFFE_PP0P_",
  "g_indication[1].u_indication.event_t312_expiry$_SDFF_PP0_",
  "g_indication[1].u_indication.event_t312_start$_SDFF_PP0_",
  "g_indication[0].u_indication.event_t312_expiry$_SDFF_PP0_",
  "g_indication[0].u_indication.event_t312_start$_SDFF_PP0_",
  # Old cones of the changed registers, dead after the change
  "_077597_",
  "_077596_",
  "_077593_",
  "_077592_",
  "_077590_",
  "_059998_",
  "_077588_",
  "_077587_",
  "_077598_",
  "_067248_",
  "_059997_",
  "_077585_",
  "_059996_",
  "_059434_",
  "_084497_",
  "_066194_",
  "_058025_",
  "_084496_",
  "_058019_",
  "_057061_",
  "_084521_",
  "_084520_",
  "_058018_",
  "_084519_",
  "_084488_",
  "_058017_",
  "remap4147",
  "_084487_",
  "_058016_",
  "_056977_",
  "_056761_",
  "remap4146",
  "_084486_",
  "_058015_",
  "_058014_",
  "_056976_",
  "_056760_",
  "remap4145",
  "remap4144",
  "_084485_",
  "_058013_",
  "remap4143",
  "remap4142",
  "_084484_",
  "_058012_",
  "_058011_",
  "remap4141",
  "remap4140",
  "_084483_",
  "_058010_",
  "_058009_",
  "remap4139",
  "remap4138",
  "_084482_",
  "_058008_",
  "_058007_",
  "remap4137",
  "remap4005",
  "_058006_",
  "_058005_",
  "_056975_",
  "_056759_",
  "remap4136",
  "remap4004",
  "_058004_",
  "_058003_",
  "_058002_",
  "remap4135",
  "remap4134",
  "_084479_",
  "remap4133",
  "remap4132",
  "_084478_",
  "remap4131",
  "remap4130",
  "_084477_",
  "_057998_",
  "remap4129",
  "_084476_",
  "_056973_",
  "_056757_",
  "remap4128",
  "remap4127",
  "_084501_",
  "remap4107",
  "_084475_",
  "_057995_",
  "remap4126",
  "remap4125",
  "remap4354",
  "remap4353",
  "remap4106",
  "remap4060",
  "remap4059",
  "remap4058",
  "remap4003",
  "remap4002",
  "_084472_",
  "_084454_",
  "_084441_",
  "_065509_",
  "_058675_",
  "_084432_",
  "_084431_",
  "_065508_",
  "_084430_",
  "_084429_",
  "_065507_",
  "_065506_",
  "_084428_",
  "_084427_",
  "_065505_",
  "_065504_",
  "_084426_",
  "_084425_",
  "_065503_",
  "_065502_",
  "_084424_",
  "_084423_",
  "_065501_",
  "_065500_",
  "_084422_",
  "_084421_",
  "_065499_",
  "_065498_",
  "_089702_",
  "_089701_",
  "_084399_",
  "_065478_",
  "_065477_",
  "_084420_",
  "remap4001",
  "_065497_",
  "_065476_",
  "_058674_",
  "_058422_",
  "_084418_",
  "remap4000",
  "_065496_",
  "_065475_",
  "_065474_",
  "_058673_",
  "_058421_",
  "_084401_",
  "_084416_",
  "_084415_",
  "_065473_",
  "_084414_",
  "_084413_",
  "_065472_",
  "_065471_",
  "_084412_",
  "_084411_",
  "_065470_",
  "_084404_",
  "_084403_",
  "_084402_",
  "_084410_",
  "_084409_",
  "_065495_",
  "_084398_",
  "_084408_",
  "_084407_",
  "_084400_",
  "_084397_",
  "_084396_",
  "remap3979",
  "_076473_",
  "_076472_",
  "_076471_",
  "_076470_",
  "_076469_",
  "_066401_",
  "_066400_",
  "_066399_",
  "_076468_",
  "_076467_",
  "_076466_",
  "_066398_",
  "_076465_",
  "_076464_",
  "_066397_",
  "_066396_",
  "_066395_",
  "_066394_",
  "_065537_",
  "_065536_",
  "_066393_",
  "_066392_",
  "_084372_",
  "_084371_",
  "_084370_",
  "_084369_",
  "_084368_",
  "_084367_",
  "_084366_",
  "_084365_",
  "_084364_",
  "_084363_",
  "_076249_",
  "_084362_",
  "_084361_",
  "_084360_",
  "_084359_",
  "_076228_",
  "remap3925",
  "_084229_",
  "_084228_",
  "_084406_",
  "_084405_",
  "_084394_",
  "_076452_",
  "_076451_",
  "_076450_",
  "_085319_",
  "_085318_",
  "_077601_",
  "_076449_",
  "_065494_",
  "_076448_",
  "_076447_",
  "_076463_",
  "_076446_",
  "_076445_",
  "_076444_",
  "_076443_",
  "_085317_",
  "_085316_",
  "_077600_",
  "_076442_",
  "_076441_",
  "_076440_",
  "_076439_",
  "_076438_",
  "_066391_",
  "_066390_",
  "_076437_",
  "_076436_",
  "_076435_",
  "_085315_",
  "_085314_",
  "_085313_",
  "_076434_",
  "_076433_",
  "_076432_",
  "_076431_",
  "_076430_",
  "_076429_",
  "_076462_",
  "_076428_",
  "_066342_",
  "_065715_",
  "_065714_",
  "_065492_",
  "_076427_",
  "_066389_",
  "_066341_",
  "_066340_",
  "_066339_",
  "_065491_",
  "_065490_",
  "_059223_",
  "_085312_",
  "_077563_",
  "_067170_",
  "_085311_",
  "_077562_",
  "_067169_",
  "_085349_",
  "_077599_",
  "_067168_",
  "_076426_",
  "_066338_",
  "_065489_",
  "_076425_",
  "_066337_",
  "_065488_",
  "_076424_",
  "_066336_",
  "_065487_",
  "_076461_",
  "_066335_",
  "_065486_",
  "_076423_",
  "_066388_",
  "_066387_",
  "_066334_",
  "_066333_",
  "_065522_",
  "_065485_",
  "_058390_",
  "_076080_",
  "_076079_",
  "_076078_",
  "_076077_",
  "_057969_",
  "_057968_",
  "_076076_",
  "_076075_",
  "_076074_",
  "_057967_",
  "_076073_",
  "_076072_",
  "_076071_",
  "_057966_",
  "_057965_",
  "_075966_",
  "_065195_",
  "_075965_",
  "_075964_",
  "_084453_",
  "_084452_",
  "_084451_",
  "_084450_",
  "_084449_",
  "_084448_",
  "_084447_",
  "_084446_",
  "_084445_",
  "_084444_",
  "_084443_",
  "_084303_",
  "rebuffer1805",
  "_084442_",
  "_084333_",
  "_084302_",
  "remap3924",
  "_084300_",
  "_084299_",
  "_084284_",
  "_084473_",
  "remap4329",
  "remap4328",
  "remap4312",
  "_084282_",
  "_065460_",
  "_065459_",
  "_065458_",
  "_065457_",
  "_065456_",
  "_065455_",
  "_065454_",
  "_065453_",
  "_065452_",
  "_065451_",
  "_065450_",
  "_065449_",
  "_065448_",
  "_065447_",
  "_065446_",
  "_065445_",
  "_065444_",
  "_065443_",
  "_065442_",
  "_065441_",
  "_065440_",
  "_065439_",
  "_065438_",
  "_065437_",
  "_065436_",
  "_065435_",
  "_065434_",
  "_065433_",
  "_065432_",
  "_065431_",
  "_065430_",
  "_065429_",
  "_065428_",
  "_065427_",
  "_065426_",
  "_065425_",
  "_065424_",
  "_065423_",
  "_065422_",
  "_065421_",
  "_065420_",
  "_065419_",
  "_065418_",
  "_065417_",
  "_065416_",
  "_065415_",
  "_065183_",
  "_065414_",
  "_065413_",
  "_065412_",
  "_058705_",
  "_065411_",
  "_065410_",
  "_065409_",
  "_065408_",
  "_065407_",
  "_065406_",
  "_065405_",
  "_065404_",
  "_065403_",
  "_065402_",
  "_065401_",
  "_065400_",
  "_065399_",
  "_065398_",
  "_065397_",
  "_065396_",
  "_065395_",
  "_065394_",
  "_065393_",
  "_065392_",
  "_065391_",
  "_065390_",
  "_065389_",
  "_065388_",
  "_065182_",
  "_065387_",
  "_065386_",
  "_065385_",
  "_065184_",
  "_084224_",
  "_084223_",
  "_084222_",
  "_084221_",
  "_084220_",
  "_084219_",
  "_084218_",
  "_084217_",
  "remap3996",
  "_084215_",
  "_084214_",
  "_076275_",
  "_076274_",
  "_076273_",
  "_076272_",
  "_076271_",
  "_076270_",
  "_076269_",
  "_076268_",
  "_076267_",
  "_076252_",
  "_076266_",
  "_076265_",
  "_076264_",
  "_076263_",
  "_076262_",
  "_076261_",
  "_076260_",
  "_076258_",
  "_058419_",
  "_076245_",
  "_076244_",
  "_076259_",
  "_076257_",
  "_076256_",
  "_076255_",
  "_076254_",
  "_076253_",
  "_056773_",
  "_076251_",
  "_076250_",
  "_076248_",
  "_076247_",
  "_076246_",
  "_059061_",
  "_076222_",
  "_076221_",
  "_084212_",
  "_084355_",
  "_084354_",
  "remap3997",
  "_084352_",
  "_084351_",
  "_084350_",
  "_084393_",
  "_084392_",
  "remap3972",
  "remap3971",
  "_084347_",
  "_084346_",
  "_076371_",
  "_076370_",
  "_076240_",
  "_076369_",
  "_076368_",
  "_076367_",
  "_076366_",
  "_076223_",
  "_076238_",
  "_076237_",
  "_076239_",
  "_076236_",
  "_076230_",
  "_076227_",
  "_076243_",
  "_076242_",
  "_076234_",
  "_076241_",
  "remap3851",
  "_076233_",
  "_076232_",
  "_076231_",
  "_076229_",
  "_076226_",
  "_076225_",
  "_076224_",
  "_076220_",
  "_084211_",
  "remap4315",
  "remap3900",
  "remap4091",
  "remap4090",
  "remap4089",
  "remap4088",
  "remap4087",
  "remap4086",
  "remap4085",
  "remap4084",
  "remap4083",
  "remap4082",
  "remap4057",
  "remap4056",
  "rebuffer1806",
  "remap4035",
  "_084281_",
  "_084280_",
  "_084279_",
  "remap3887",
  "remap3886",
  "_084277_",
  "remap3856",
  "_084275_",
  "remap3855",
  "_084265_",
  "_084257_",
  "_084273_",
  "remap3841",
  "remap3840",
  "_084271_",
  "_084270_",
  "_084269_",
  "_084268_",
  "remap3739",
  "_084254_",
  "_084252_",
  "_084251_",
  "_065227_",
  "_065226_",
  "remap3885",
  "remap3839",
  "remap3838",
  "_084262_",
  "remap3688",
  "_084260_",
  "remap3788",
  "_084256_",
  "remap3687",
  "remap3686",
  "_056755_",
  "_084253_",
  "_084248_",
  "remap3923",
  "remap4013",
  "remap4010",
  "remap4009",
  "remap4008",
  "remap4012",
  "remap4011",
  "remap4007",
  "remap4006",
  "remap3981",
  "remap3980",
  "_084247_",
  "remap3953",
  "remap3905",
  "remap3904",
  "remap3891",
  "remap3890",
  "_084241_",
  "remap3857",
  "remap3892",
  "remap4307",
  "remap4306",
  "remap4305",
  "remap4304",
  "_084245_",
  "_084244_",
  "_084466_",
  "remap4309",
  "remap3843",
  "remap4294",
  "_084464_",
  "remap4302",
  "_084339_",
  "_084246_",
  "_084462_",
  "_084437_",
  "_084240_",
  "_057892_",
  "_057891_",
  "_057462_",
  "_084340_",
  "_084337_",
  "_084336_",
  "remap3690",
  "remap4287",
  "_084332_",
  "remap3858",
  "remap4265",
  "remap4264",
  "remap3689",
  "remap3685",
  "_084236_",
  "_084239_",
  "_084238_",
  "_076390_",
  "_076019_",
  "_064669_",
  "_057743_",
  "_057742_",
  "_057741_",
  "_065678_",
  "_065677_",
  "_065676_",
  "_065675_",
  "_065674_",
  "_065673_",
  "_065672_",
  "_065671_",
  "_065670_",
  "_065669_",
  "_084321_",
  "_076309_",
  "_076308_",
  "_065668_",
  "_065667_",
  "_065666_",
  "_065315_",
  "_065665_",
  "_065664_",
  "_065662_",
  "_065314_",
  "_076217_",
  "_065663_",
  "_065313_",
  "_065312_",
  "_065311_",
  "_065310_",
  "_075655_",
  "_065109_",
  "_057740_",
  "_057739_",
  "_057738_",
  "_057737_",
  "_057736_",
  "_057735_",
  "_057734_",
  "_057733_",
  "_057725_",
  "_057732_",
  "_057731_",
  "_057730_",
  "_057729_",
  "_057728_",
  "_057727_",
  "_057726_",
  "_084328_",
  "_084327_",
  "_076307_",
  "_065655_",
  "_065654_",
  "_065653_",
  "_065652_",
  "_065309_",
  "_066469_",
  "_065846_",
  "_065845_",
  "_065656_",
  "_065651_",
  "_065661_",
  "_065660_",
  "_065659_",
  "_065658_",
  "_065657_",
  "_084326_",
  "_084325_",
  "_076306_",
  "_065650_",
  "_065649_",
  "_064668_",
  "_057724_",
  "_076305_",
  "_065646_",
  "_065645_",
  "_065644_",
  "_065643_",
  "_065308_",
  "_066468_",
  "_065844_",
  "_065648_",
  "_065647_",
  "_065642_",
  "_065996_",
  "_065995_",
  "_065994_",
  "_065993_",
  "_057723_",
  "_057722_",
  "_057721_",
  "_057720_",
  "_057719_",
  "_057718_",
  "_057708_",
  "_057707_",
  "_057717_",
  "_057716_",
  "_057715_",
  "_057714_",
  "_057713_",
  "_057709_",
  "_057712_",
  "_057710_",
  "_057711_",
  "_065992_",
  "_065991_",
  "_065990_",
  "_065989_",
  "_057706_",
  "_057705_",
  "_057397_",
  "_057704_",
  "_057403_",
  "_057703_",
  "_057702_",
  "_057701_",
  "_057691_",
  "_057690_",
  "_057700_",
  "_057699_",
  "_057698_",
  "_057697_",
  "_057696_",
  "_057693_",
  "_057695_",
  "_057692_",
  "_057694_",
  "_076018_",
  "_076017_",
  "_076016_",
  "_076015_",
  "_065307_",
  "_057678_",
  "_057677_",
  "_057676_",
  "_057680_",
  "_057679_",
  "_057689_",
  "_057688_",
  "_057687_",
  "_057686_",
  "_057685_",
  "_057684_",
  "_057683_",
  "_057682_",
  "_057681_",
  "_057675_",
  "_076014_",
  "_076013_",
  "_076012_",
  "_064667_",
  "_057674_",
  "_057673_",
  "_057672_",
  "_076011_",
  "_065306_",
  "_057669_",
  "_057668_",
  "_057667_",
  "_057671_",
  "_057670_",
  "_064666_",
  "_064665_",
  "_064664_",
  "_064663_",
  "_057666_",
  "_065973_",
  "_065972_",
  "_065543_",
  "_065542_",
  "_065541_",
  "_065540_",
  "_065539_",
  "_057313_",
  "_057312_",
  "_057311_",
  "_057310_",
  "_057309_",
  "_057308_",
  "_057307_",
  "_057306_",
  "_057305_",
  "_057247_",
  "_057304_",
  "_057303_",
  "_076374_",
  "_076373_",
  "_076372_",
  "_076097_",
  "_064726_",
  "_076049_",
  "_076048_",
  "_064729_",
  "_057223_",
  "_057221_",
  "_057240_",
  "_057239_",
  "_057238_",
  "_057237_",
  "_057236_",
  "_057235_",
  "_057234_",
  "_057233_",
  "_057232_",
  "_057231_",
  "_057230_",
  "_057229_",
  "_057228_",
  "_057227_",
  "_057226_",
  "_057225_",
  "_057224_",
  "_076388_",
  "_076387_",
  "_076386_",
  "_076385_",
  "_076184_",
  "_076175_",
  "_064717_",
  "_064720_",
  "_057206_",
  "_057205_",
  "_057204_",
  "_057203_",
  "_057202_",
  "_057201_",
  "_057200_",
  "_057199_",
  "_057198_",
  "_065971_",
  "_065538_",
  "_057215_",
  "_057214_",
  "_057213_",
  "_065774_",
  "_058843_",
  "_058842_",
  "_058404_",
  "_058841_",
  "_065773_",
  "_065772_",
  "_058838_",
  "_058837_",
  "_058832_",
  "_058831_",
  "_065535_",
  "_065534_",
  "_065533_",
  "_059232_",
  "_065532_",
  "_065531_",
  "_065526_",
  "_065530_",
  "_065529_",
  "_059235_",
  "_065528_",
  "_065527_",
  "_065525_",
  "_065524_",
  "_065523_",
  "_065521_",
  "_065520_",
  "_065514_",
  "_065519_",
  "_065518_",
  "_065517_",
  "_065516_",
  "_065515_",
  "_065513_",
  "_058784_",
  "_058574_",
  "_058785_",
  "_058783_",
  "_059234_",
  "_059233_",
  "_059231_",
  "_059230_",
  "_065200_",
  "_065199_",
  "_058389_",
  "_065198_",
  "_065197_",
  "_065196_",
  "_065194_",
  "_065189_",
  "_065193_",
  "_065192_",
  "_065191_",
  "_065190_",
  "_065188_",
  "_065187_",
  "_065186_",
  "_065185_",
  "_057184_",
  "_057183_",
  "_057182_",
  "_057181_",
  "_058388_",
  "_058387_",
  "_058386_",
  "_058385_",
  "_057180_",
  "_057179_",
  "_057178_",
  "_057177_",
  "_057176_",
  "_057174_",
  "_057173_",
  "_058384_",
  "_058383_",
  "rebuffer936",
  "rebuffer2421",
  "load_slew8384",
  "rebuffer1018",
  "load_slew8387",
  "rebuffer937",
  "rebuffer938",
  "rebuffer1472",
  "rebuffer1471",
  "rebuffer517",
  "rebuffer2366",
  "rebuffer2365",
  "rebuffer516",
]

# -----------------------------------------------------------------------------
# ECO size
# -----------------------------------------------------------------------------
# Derived from the patch's synthesized size in the RLM block specification,
# section 15.3: 1,418 cells in the changed cones and new registers.
[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_removed"
max    = 1500

[[goal]]
figure = "nets_rerouted"
max    = 4300
