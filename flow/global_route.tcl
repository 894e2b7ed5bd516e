source flow/common.tcl
set view_corners {SS FF}
set clock_tree_built 1
load_stage 7_clock_tree

# the router writes no congestion report when there is no overflow
file delete -force $build/reports/congestion.rpt $build/reports/congestion_repaired.rpt

foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on the routes' wires, then route again where cells changed
estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists scan_branch_pins]} {
    source flow/scan_clock_branch.tcl
    tune_scan_branch global_routing global_route 4
}
repair_design
repair_setup $setup_margin
recover_slvt $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The route's markers stay in the database, and the repaired route's
# report would hold the first route's markers even where the repaired route
# has none, so they are cleared first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

foreach report {congestion.rpt congestion_repaired.rpt} {
    if {![file exists $build/reports/$report]} {
        set handle [open $build/reports/$report w]
        puts $handle "no gcell edge over capacity"
        close $handle
    }
}
# detailed routing starts only from a global route without overflow
set handle [open $build/reports/congestion_repaired.rpt]
set over [regexp -all {violation type} [read $handle]]
close $handle
if {$over} {
    error "global route ends with $over gcells over capacity (reports/congestion_repaired.rpt)"
}
write_guides $build/reports/route.guide
estimate_parasitics -global_routing
report_stage global_route

save_stage 8_global_route
