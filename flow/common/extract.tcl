source [file join [file dirname [info script]] setup.tcl]

# The kit's extraction rules, as sign-off reads them, give the nominal
# parasitics. The slow corner takes them scaled by 1.12 and the fast one by
# 0.88, as in sign-off. Extraction drops the router's patches from the
# database, so it runs in a session of its own that saves nothing.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set applied 1.0
foreach corner {typ slow fast} {
  set factor [expr {[dict get $rc_factors $corner] / $applied}]
  if {$factor != 1.0} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  }
  set applied [dict get $rc_factors $corner]
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
