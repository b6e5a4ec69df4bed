# thp_partition.sv: the stage valid shift register loses its reset value, so
# its power-up state runs out on line_valid after reset
/if (!rst_n) begin/{
n
/^ *stage_valid <= '0;$/d
}
