set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/pdn
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/ord_tile/floorplan/ord_tile.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2, M5 and M6 straps, and M6 as the supply pins that the
# top joins from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
