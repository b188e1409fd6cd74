# Global placement, timing driven at the slow and fast corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Unit regions, where the variant draws them. The placer keeps every other
# cell out of a region, so it adds no buffers while they stand.
set placement_options {}
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    set block [ord::get_db_block]
    source $::env(UNIT_REGIONS)
    set placement_options {-keep_resize_below_overflow 0}
}

global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$placement_options

# The regions guide global placement only, so that the tree and the repair
# buffers of later stages may go anywhere.
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

source $::env(FLOW_DIR)/scan_chains.tcl

# Spare cells, where the variant has them, outside the chains
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source $::env(SPARE_CELLS)
}

estimate_parasitics -placement
set report $::env(BUILD_DIR)/6_place_timing.rpt
foreach corner $corner_names {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -corner $corner -path_delay min -group_path_count 3 >> $report
}
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report

write_db $::env(BUILD_DIR)/6_place.odb
write_def $::env(BUILD_DIR)/6_place.def
write_verilog $::env(BUILD_DIR)/6_place.v
