read_db $::env(INPUT_DB)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# LANE GRID
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the M6 straps are
# the lane's supply pins, which the top's M7 straps land on.
# The twelve M5 pairs are centred on the core, so that no rail runs more than
# about 2 um beyond its last strap. From an offset of 0.3 the east ends of the
# rails ran 4 um from one strap, and a clock leaf there missed the drop limit.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.136
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

write_db $::env(OUTPUT_DB)
