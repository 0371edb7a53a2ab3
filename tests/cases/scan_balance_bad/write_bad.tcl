# ----------------------------------------------------------------------------
# write_bad.tcl: placed database with one chain too few
# ----------------------------------------------------------------------------
read_db $::env(XFP_DATABASE)
source [file join [file dirname [info script]] four_chains.tcl]
write_db $::env(XFP_BAD_DATABASE)
