# stream_merge.sv: the phase hold's slot_valid loses its reset value, so the
# merge keeps an unknown slot that reaches m_axis_tvalid after reset
/if (!rst_n) begin/{
n
/^ *slot_valid\[p\] <= 1'b0;$/d
}
