include = ["signoff/thp_partition.limits.toml", "signoff/thp_partition.sources.toml"]
design = "designs/thp_partition.json"

# The base is the released partition, rebuilt from its own commit, and the
# ECO's build holds the patched and rerouted database. synth stays the base's
# synthesis while the patch keeps the function.
[vars]
base = "build/base/build/thp_partition"
eco_build = "build/eco/thp_partition"

[files]
synth = "$base/1_synth.v"
odb = "$eco_build/6_final.odb"
gds = "$eco_build/6_final.gds"

# METAL-ONLY CHANGE
# Cells, fill, pins and outline stay as in the base, and so do the grid's
# layers above Metal5, which hold the supply pins.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/thp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# IR DROP
# The feed points are generated from the base database. The ECO leaves the
# grid's layers as they are, which [frozen] holds, so they stand for the
# ECO's layout too.
[[rebuilt]]
committed = "signoff/thp_partition.sources.toml"
built = "$base/thp_partition.sources.toml"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# PARTITION BENCH
# Drives the partition's own ports, including bus values that the top's
# protocol never produces, so that line_valid and the collect enables are
# observed.
[[extra_bench]]
top = "thp_partition_tb"
files = ["tb/thp_model_pkg.sv", "tests/thp_partition_tb.sv"]
plusargs = ["+test=stream +seed=1", "+test=stream +seed=2", "+test=bus +seed=3", "+test=reset +seed=4"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# PORT BUDGETS FROM THE TOP FLOORPLAN
# As in the partition's own configuration, counted from the mean clock
# arrival at the partition's registers.

# TONE AND COEFFICIENT PORTS, WEST
[[timing.port]]
name = ["tone_*", "coef_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

# LINE PORT, EAST
[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 4.8]

# RESET FROM A TOP FLOP, RECOVERY AND REMOVAL
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# SCAN
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
