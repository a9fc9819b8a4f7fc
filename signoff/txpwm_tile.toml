include = "signoff/txpwm_tile.limits.toml"
design = "designs/txpwm_tile.json"

# Release 3.0's clock (specification, Clocks), set before its first 150 MHz run and never loosened. The locked
# limits give 7.407 ns as the longest clk period; this speed grade closes at 6.666 ns (150.0 MHz).
[[goal]]
figure = "period_ns"
max = 6.666

# The SRAMs stand in the top, which the tile's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/txpwm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpwm_tile_shift.sdc"]

# Port budgets of the tile: half a period on each side of the top's crossing stages
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In scan mode the tile takes rst_n directly in place of its reset pipeline, and the tester holds it inactive through the shift."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset asserts at once and is released through the tile's own two-flop reset pipeline u_reset_sync."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped after the floorplan and stitched by location after global placement; scan_en reaches only their scan enables."

[files]
synth = "build/txpwm_tile/1_synth.v"
odb = "build/txpwm_tile/6_final.odb"
gds = "build/txpwm_tile/6_final.gds"
