set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/place
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/ord_tile/pdn/ord_tile.odb
read_kit_libs SS
read_sdc $::env(LAYOUT_SDC)
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair keeps to RVT and LVT, because SLVT stays out of the tile's flops,
# windows and token path.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* *_ASAP7_75t_SL}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_reports $out_dir
write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
