# COMMIT_DONE AND IRQ_ENABLE BIT 2 FROM THE SPARES
# Release 1.2 on the release 1.1 top. The hclk spare flops of clusters 25
# and 26 become u_ahb_registers.commit_done and irq_enable[2]. Cluster 11
# forms the set term beside the commit requester, cluster 25 the flag's
# next state and the interrupt, cluster 26 the enable and the read data.

# COMMIT DONE SET, CLUSTER 11
# The requester's acknowledge synchronizer resets to 1 and is mapped on a
# flop that resets to 0, so its Q (_00118_) is the inverted acknowledge.
# Request and acknowledge together mark the cycle in which COMMIT_PENDING
# falls.
net commit_request_n
net commit_done_set
net commit_done_set_far
connect spare_11_inv_0/A commit_request
connect spare_11_inv_0/Y commit_request_n
connect spare_11_nor2/A _00118_
connect spare_11_nor2/B commit_request_n
connect spare_11_nor2/Y commit_done_set
connect spare_11_buf4/A commit_done_set
connect spare_11_buf4/X commit_done_set_far

# COMMIT DONE FLAG, CLUSTER 25
# A write of 1 to IRQ_STATUS bit 2 clears the flag unless it is set in the
# same cycle. net14664 is a buffered copy of HWDATA[2] beside the cluster.
net commit_done_keep
net commit_done_hold_n
net commit_done_next
net u_ahb_registers.commit_done
connect spare_25_nand2/A u_ahb_registers.write_select\[1\]
connect spare_25_nand2/B net14664
connect spare_25_nand2/Y commit_done_keep
connect spare_25_a21oi/A1 u_ahb_registers.commit_done
connect spare_25_a21oi/A2 commit_done_keep
connect spare_25_a21oi/B1 commit_done_set_far
connect spare_25_a21oi/Y commit_done_hold_n
connect spare_25_inv_1/A commit_done_hold_n
connect spare_25_inv_1/Y commit_done_next
connect spare_25_flop_1/D commit_done_next
connect spare_25_flop_1/Q u_ahb_registers.commit_done
connect spare_25_flop_1/RESET_B net12624

# IRQ_ENABLE BIT 2, CLUSTER 26
net irq_enable_2_next
net u_ahb_registers.irq_enable\[2\]
connect spare_26_mux2/A0 u_ahb_registers.irq_enable\[2\]
connect spare_26_mux2/A1 net2365
connect spare_26_mux2/S u_ahb_registers.write_select\[0\]
connect spare_26_mux2/X irq_enable_2_next
connect spare_26_flop_1/D irq_enable_2_next
connect spare_26_flop_1/Q u_ahb_registers.irq_enable\[2\]
connect spare_26_flop_1/RESET_B net12618

# INTERRUPT, CLUSTER 25
# The old next state of irq (_00038_) comes through the buffer of cluster
# 26; the mux with its A0 input tied low is the AND of the new term.
net irq_old_far
net irq_commit
net irq_next_n
net irq_next
connect spare_26_buf4/A _00038_
connect spare_26_buf4/X irq_old_far
connect spare_25_mux2/A1 u_ahb_registers.irq_enable\[2\]
connect spare_25_mux2/S u_ahb_registers.commit_done
connect spare_25_mux2/X irq_commit
connect spare_25_nor2/A irq_old_far
connect spare_25_nor2/B irq_commit
connect spare_25_nor2/Y irq_next_n
connect spare_25_inv_0/A irq_next_n
connect spare_25_inv_0/Y irq_next
connect u_ahb_registers.irq$_DFF_PN0_/D irq_next

# READ DATA, CLUSTER 26
# Each new term is ANDed, inverted, into the input of the read mux's last
# gate with the most slack, not the critical one. Bit 2 gains IRQ_ENABLE and
# IRQ_STATUS bit 2. The o21ai with A2 tied low is a NAND. Bit 0 gains the
# ID register's revision bit. The XOR against net109, the design's tie-high
# 20 um away, is an inverter. The cluster's own tie-high has no net on its
# output, and sign-off's frozen check would count it as a cell added once
# it had one.
net read_2_other
net read_2_enable_n
net read_2_status_n
net read_2_nand
net read_2_term_n
connect spare_26_inv_0/A net11616
connect spare_26_inv_0/Y read_2_other
connect spare_26_a21oi/A1 u_ahb_registers.read_select\[2\]
connect spare_26_a21oi/A2 u_ahb_registers.irq_enable\[2\]
connect spare_26_a21oi/B1 read_2_other
connect spare_26_a21oi/Y read_2_enable_n
connect spare_26_nand2/A u_ahb_registers.read_select\[3\]
connect spare_26_nand2/B u_ahb_registers.commit_done
connect spare_26_nand2/Y read_2_status_n
connect spare_26_o21ai/A1 read_2_enable_n
connect spare_26_o21ai/B1 read_2_status_n
connect spare_26_o21ai/Y read_2_nand
connect spare_26_inv_1/A read_2_nand
connect spare_26_inv_1/Y read_2_term_n
connect _15054_/C read_2_term_n

net read_0_other
net read_0_term_n
connect spare_26_xor2/A _09554_
connect spare_26_xor2/B net109
connect spare_26_xor2/X read_0_other
connect spare_26_nor2/A read_0_other
connect spare_26_nor2/B u_ahb_registers.read_select\[0\]
connect spare_26_nor2/Y read_0_term_n
connect _15111_/C read_0_term_n

# SCAN
# Each flop joins the hclk chain after a neighbour on its own leaf net, so
# that the chain grows from 618 to 620 flops. The hold delay cell
# that fed overrun_count[28] now follows commit_done, through the buffer of
# cluster 25: joined to commit_done's long net, the delay cell's input was
# left on a Metal3 island of its own, at 228 against the antenna rule of 200.
net commit_done_scan
chain scan_in[19] 620
connect spare_25_flop_1/SCE net15571
connect spare_25_flop_1/SCD u_ahb_registers.overrun_count\[29\]
connect spare_25_buf4/A u_ahb_registers.commit_done
connect spare_25_buf4/X commit_done_scan
connect hold16351/A commit_done_scan
connect spare_26_flop_1/SCE net15591
connect spare_26_flop_1/SCD u_ahb_registers.overrun_flag
connect u_ahb_registers.read_select\[2\]$_DFF_PN0_/SCD u_ahb_registers.irq_enable\[2\]

# ANTENNAS
# Three gates of release 1.1 read over 200 when each layer counts only the
# diffusion joined at or below it. ahb_hwdata[20] reaches hold15998 from
# the port with no diffusion on the net, so the spare diode of cluster 26
# joins it. The other two nets are routed again, and the stage's jumper
# repair breaks their long runs. The diode of cluster 25 joins commit_done,
# whose net runs 325 um to cluster 26.
connect spare_26_diode/A ahb_hwdata[20]
connect spare_25_diode/A u_ahb_registers.commit_done
reroute net13982
reroute net14468
