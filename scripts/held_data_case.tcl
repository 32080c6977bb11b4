# The check of shift-mode receive inputs, unheld_data_ends, on its bad input
# in tests/cases: it must list d_plain, d_unheld and d_out, and not d_held.
#
#   PLATFORM_DIR=... sta -no_splash -exit scripts/held_data_case.tcl
source scripts/sta_common.tcl
set platform [required_env PLATFORM_DIR]
foreach group {INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]] 0]
}
read_verilog [readable_file tests/cases/held_data_bad.v]
link_design held_data_bad
read_sdc [readable_file tests/cases/held_data_bad.sdc]
set unheld [unheld_data_ends [get_ports d_*]]
puts [join $unheld \n]
set listed [lsort -unique [lmap line $unheld {lindex $line 0}]]
puts "RESULT unheld_data_ends listed {$listed}"
if {$listed ne {d_out d_plain d_unheld}} {
    error "unheld_data_ends listed {$listed}, not {d_out d_plain d_unheld}"
}
