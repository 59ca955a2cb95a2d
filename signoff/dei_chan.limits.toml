kind = "block"
kit = "ihp-sg13g2"
cells = 90000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.202]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[goal]]
figure = "die_area_um2"
max = 3.5e6
