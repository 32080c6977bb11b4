source flow/redwing_dpd/settings.tcl
