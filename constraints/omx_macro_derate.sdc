# The SRAM and regfile views are typical only, so their own delays carry a
# wider derate than the cells' 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
