# SRAM0 ADDRESS INPUTS
# Each net is routed again with its pins unchanged, and the stage's jumper
# repair cuts a run that still breaks the rule on its pin's layer.
reroute net11179                      # A_ADDR[7]
reroute net11184                      # A_ADDR[0]
reroute net11181                      # A_ADDR[4]
reroute net11182                      # A_ADDR[3]

# SRAM0 WRITE ENABLE
# Its driver joins above the Metal4 run, and a jumper over Metal4 would need
# TopMetal1, so the nearest spare diode of the SRAM0 strip joins the net.
connect spare_17_diode/A net11185     # A_WEN
