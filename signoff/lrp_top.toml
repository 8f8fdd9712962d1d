include = "signoff/lrp_top.limits.toml"
design = "designs/lrp_top.json"
patience = 3

[vars]
results = "build/lrp_top/results/ihp-sg13g2/lrp_top/trunk"
partition = "build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk"
views = "build/lrp_rx/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lrp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrp_top.shift.sdc"]

# CORNERS
[[corner]]
name = "aged_1p08V_125C"
lib = ["build/grade/sg13g2_stdcell_aged_1p08V_125C.lib"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# PARTITION
[[macro]]
name = "lrp_rx"
lef = "$views/lrp_rx.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/lrp_rx_slow.lib", typical = "$views/lrp_rx_typ.lib", fast = "$views/lrp_rx_fast.lib", aged_1p08V_125C = "$views/lrp_rx_aged.lib" }

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib", aged_1p08V_125C = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_aged_1p08V_125C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", aged_1p08V_125C = "build/grade/RM_IHPSG13_1P_256x32_c2_bm_bist_aged_1p08V_125C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", aged_1p08V_125C = "build/grade/RM_IHPSG13_2P_256x32_c2_bm_bist_aged_1p08V_125C.lib" }

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rng_reason[5]"]
reason = "bit 5 of the result reason is reserved and always 0, as the interface document gives it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are swapped in and stitched after floorplan, and the RTL ties scan_out[3:0] low"

# RESETS IN SHIFT
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift, so the tester drives the resets from the pins"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchroniser in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset.stage2"]
reason = "the synchronised main reset is brought into the ring domain through lib_sync and applied there synchronously"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
reason = "the synchronised ring reset is brought into the main domain through lib_sync and applied there synchronously"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.arm_toggle", "u_cdc.flush_toggle", "u_cdc.capture_toggle"]
reason = "ring to main toggles for arm, flush and capture requests, with a third flop before the edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.verdict_toggle", "u_cdc.capture_toggle_main"]
reason = "main to ring toggles for the arm verdict and the capture reply"

[[crossing]]
scheme = "qualified"
from = ["held_*", "capture_address"]
reason = "configuration and capture address stay in ring registers until the main domain has taken their toggle"

[[crossing]]
scheme = "qualified"
from = ["arm_time", "arm_accepted", "arm_reasons", "capture_reply"]
reason = "verdict, arm time and capture word stay in main registers until the ring domain has taken their toggle"

# LOG POINTER
[[crossing]]
scheme = "synchroniser"
from = ["log_pointer_gray"]
reason = "Gray-coded log write pointer, one bit changes per word written"

# OUTLINE AT RTL FREEZE
# 52% starting utilization with the partitions' outlines (specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 4266.71
max = 4266.73

[[goal]]
figure = "die_height_um"
min = 2131.91
max = 2131.93
