source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
estimate_parasitics -placement

# TIMING REPORT
# Setup at the slow corner with the placement's wire estimate: the whole
# design, then the worst path into the registers of each pipeline stage.
set report $::env(OUTPUT_REPORT)

report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report

set missing {}
foreach {stage patterns} $stage_registers {
    set registers [get_cells -quiet $patterns]
    set heading [open $report a]
    puts $heading "\nSTAGE $stage ([llength $registers] registers)"
    close $heading
    if {![llength $registers]} {
        lappend missing $stage
        continue
    }
    report_checks -path_delay max -to $registers -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# CELLS
# Cell count by Vt, since SLVT may make up 35% of the cells at most.
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set summary [open $report a]
puts $summary "\nCELLS $total"
dict for {vt count} $counts {
    puts $summary [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary

if {[llength $missing]} {
    error "no register matches the stages $missing"
}
