# The die holds the south band (port buffers and the lane row) under the
# north band, whose height is set by the upright banks. The width then
# follows from the utilization, and is never less than the lane row.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [$db findMaster omx_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set bank_height [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set south_band [expr {$buffer_strip + $lane_height + $lane_channel}]
set core_height [expr {max(sqrt($core_area / 2), $south_band + $bank_height)}]
set core_width [expr {$core_area / $core_height}]
set lane_row [expr {$lane_west_gap + 4 * $lane_width + 4 * $lane_channel + $output_column}]
set core_width [expr {max($core_width, $lane_row)}]
