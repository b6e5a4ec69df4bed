include = "signoff/thp_top.limits.toml"
design = "designs/thp_top.json"

# The routed partition's views; CI's early check reads the placed abstract
# with -D partition_views=abstract.
[vars]
partition_views = "views"

[files]
synth = "build/thp_top/1_synth.v"
odb = "build/thp_top/6_final.odb"
gds = "build/thp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "thp_partition"
lef = "build/thp_partition/$partition_views/thp_partition.lef"
gds = "build/thp_partition/6_final.gds"
lib = { slow = "build/thp_partition/$partition_views/thp_partition_slow.lib", typical = "build/thp_partition/$partition_views/thp_partition_typ.lib", fast = "build/thp_partition/$partition_views/thp_partition_fast.lib" }

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[8]", "s_axis_tdata[9]", "s_axis_tdata[10]", "s_axis_tdata[11]",
  "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
  "s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]",
  "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
  "s_axis_tdata[40]", "s_axis_tdata[41]", "s_axis_tdata[42]", "s_axis_tdata[43]",
  "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]",
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]",
  "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "s_axis_tdata[72]", "s_axis_tdata[73]", "s_axis_tdata[74]", "s_axis_tdata[75]",
  "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]",
  "s_axis_tdata[88]", "s_axis_tdata[89]", "s_axis_tdata[90]", "s_axis_tdata[91]",
  "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]"
]
reason = "the normalised form shifts each input left by at least 8 bits and wraps at 16, so only bits 7:0 of each 14-bit axis reach the arithmetic, and bits 15:14 and 31:30 of each lane are outside the stream format"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
