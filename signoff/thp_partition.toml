include = ["signoff/thp_partition.limits.toml", "signoff/thp_partition.sources.toml"]
design = "designs/thp_partition.json"

[files]
synth = "build/thp_partition/1_synth.v"
odb = "build/thp_partition/6_final.odb"
gds = "build/thp_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# IR DROP
# The feed points, where the chip's TopMetal2 straps cross the TopMetal1
# pins, are generated from the final database by scripts/ir_sources.tcl.
[[rebuilt]]
committed = "signoff/thp_partition.sources.toml"
built = "build/thp_partition/thp_partition.sources.toml"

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
# Counted from the mean clock arrival at the partition's registers. A path
# between the levels has 8.255 ns at the slow corner, with 0.6 ns kept for
# skew between them. Top wires of up to 2.3 mm from the columns' mid-height
# (4.5 mm from the north strip for the coefficient beats) are repeated on
# Metal2, and the margin left is split about evenly between the levels.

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
