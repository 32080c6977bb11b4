source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
source flow/launch.tcl
estimate_parasitics -placement

# DESIGN REPAIR
# repair_design leaves alone every net that case analysis holds constant, and
# scan_mode runs from one pin to every lane. Its case analysis is lifted for
# the repair, and the constraints are read again after it.
unset_case_analysis [get_ports scan_mode]
repair_design
source flow/constraints.tcl

# SETUP REPAIR
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE CELLS
# Legalized with the rest, the spares are now held where they stand: no later
# legalization moves a FIRM cell.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "spare cells held in place: $spares"

launch_flops_to_slvt $launch_ports

# SUPPLIES OF NEW CELLS
global_connect

write_db $::env(OUTPUT_DB)
