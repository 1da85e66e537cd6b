# The bank's swap serves the top unchanged: every DFFHQN but the synchronizers'
# first stages becomes an SDFH of the same drive and threshold voltage.
source [file join [file dirname [info script]] .. bank scan_swap.tcl]
