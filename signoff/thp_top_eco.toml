include = ["signoff/thp_top.limits.toml", "signoff/thp_top.sources.toml"]
design = "designs/thp_top.json"

# The base is the released top, rebuilt from its own commit under
# build/base. The ECO's build holds the patched and rerouted database, and
# its partition is the partition's own metal-only ECO. The patch changes the
# function, so synth is the top resynthesised from the changed RTL.
[vars]
base = "build/base/build/thp_top"
eco_build = "build/eco/thp_top"
partition_build = "build/eco/thp_partition"
partition_views = "views"
synth = "build/eco/thp_top_synth/1_synth.v"
partition_report = "build/signoff/thp_partition_eco/report.json"

[files]
synth = "$synth"
odb = "$eco_build/6_final.odb"
gds = "$eco_build/6_final.gds"

# METAL-ONLY CHANGE
# Cells, fill, pins and outline stay as in the base, and so do the grid's
# layers above Metal5.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own sign-off of the same GDS, which the top's LVS needs
# to take it as a black box.
[[macro]]
name = "thp_partition"
report = "$partition_report"
lef = "$partition_build/$partition_views/thp_partition.lef"
gds = "$partition_build/6_final.gds"
lib = { slow = "$partition_build/$partition_views/thp_partition_slow.lib", typical = "$partition_build/$partition_views/thp_partition_typ.lib", fast = "$partition_build/$partition_views/thp_partition_fast.lib" }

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

# CROSSINGS
# The main and fabric clocks are asynchronous. Every crossing is a
# four-phase handshake whose request and acknowledge pass two-flop
# synchronizers, with the data held still until the far side has taken it,
# or a raw reset into its reset synchronizer. The specification lists them
# (section Clocks, gating and scan), and the interface notes give the races
# between requests (section Requests that meet).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.snapshot_acknowledge", "u_ahb_registers.u_clear_requester.request", "u_ahb_registers.u_commit_requester.request", "u_coef_update.commit_acknowledge", "u_status_snapshot.clear_acknowledge", "u_status_snapshot.snapshot_request"]
reason = "request and acknowledge flags of the commit, snapshot and clear handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_main_reset_flag.stages", "u_main_reset.stages", "u_fabric_reset.stages"]
modes = ["func"]
reason = "raw resets into the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the raw resets reach the registers directly; they are held inactive while a chain shifts"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.g_stage[*].stage_word", "u_ahb_registers.commit_index"]
to = ["u_coef_update.capture_set", "u_coef_update.capture_index"]
reason = "staging words and commit index held by firmware from the commit request until its acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.snapshot_sums", "u_status_snapshot.snapshot_sequence_count", "u_status_snapshot.snapshot_drop_count", "u_status_snapshot.snapshot_new"]
to = ["u_ahb_registers.power", "u_ahb_registers.sequence_count", "u_ahb_registers.drop_count", "u_ahb_registers.overrun_flag", "u_ahb_registers.result_valid", "u_ahb_registers.u_overrun_counter.value", "u_ahb_registers.u_power_gate.u_cell.GATE"]
reason = "snapshot registers held from the snapshot request until its acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.clear_select"]
to = ["u_distributor.u_drop_counter.value", "u_distributor.u_sequence_counter.value"]
reason = "counter clear select held from the clear request until its acknowledge, applied on the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells a sequential beat from a non-sequential one, which this single-beat slave treats alike; HTRANS[1] alone marks a transfer"

# IR DROP
# The feed points are generated from the base database. The ECO leaves the
# grid's layers as they are, which [frozen] holds, so they stand for the
# ECO's layout too.
[[rebuilt]]
committed = "signoff/thp_top.sources.toml"
built = "$base/thp_top.sources.toml"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
