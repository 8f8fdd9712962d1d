include = "signoff/lrp_rx.limits.toml"
design = "designs/lrp_rx.json"

[vars]
results = "build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lrp_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrp_rx.shift.sdc"]

# CORNERS
[[corner]]
name = "aged_1p08V_125C"
lib = ["build/grade/sg13g2_stdcell_aged_1p08V_125C.lib"]

# PORT BUDGETS
[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.0, 4.4]              # 3.2 ns at the top's pins plus 1.2 ns of top wiring

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib", aged_1p08V_125C = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_aged_1p08V_125C.lib" }

# The top's memories appear only in the bench, which runs the partition where it stands in the top.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["res_early[7]", "res_late[7]"]
reason = "an energy is the sum of at most eight 4-bit samples, at most 120, so bit 7 of the early and late energies is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after floorplan, and the RTL ties scan_out low"

# RESET
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_reset_sync in shift, so the tester drives every flop's reset from the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronised main reset, synchronised again by u_reset_sync so all partitions leave reset together"

# OUTLINE AT RTL FREEZE
# 52% starting utilization at NUM_BINS 80 (specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 934.07
max = 934.09

[[goal]]
figure = "die_height_um"
min = 1122.65
max = 1122.67
