# DELAYED PINS
/^\s*wire delayed_/s/delayed_\([A-Za-z_0-9]*\)\([,;]\)/delayed_\1 = \1\2/g

# FLOP STORAGE
s/^\(\s*\)ihp_dff_r (\(\w*\), \w*, \(\w*\), \(\w*\), \(\w*\), \w*);/\1reg flop_state;\
\1always @(posedge \3 or posedge \5) flop_state <= \5 ? 1'b0 : \4;\
\1assign \2 = flop_state;/
