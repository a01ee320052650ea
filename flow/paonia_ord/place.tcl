set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/place
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/paonia_ord/pdn/paonia_ord.odb
read_kit_libs SS
read_liberty $::env(LAYOUT_BUILD)/ord_tile/views/ord_tile_SS.lib
read_sdc $::env(LAYOUT_SDC)
read_kit_rc

# Over the tiles the top has M7 alone, since their abstracts close M1 to M6.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair keeps to RVT and LVT and leaves the SLVT share of cells to
# synthesis, for leakage at idle.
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
write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def

# CONGESTION
# The spine's height rests on the east-west release links, so a global route
# of the placed top is kept as its congestion map. The map file is written
# only where overflow is left, and the usage by layer stands in the report.
tee -file $out_dir/global_route.rpt {global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt}
