# port drivers and loads
# The block's own timing views are written with OMX_VIEW set, because a
# driving cell on the clock ports would be counted into every arc of the view.
if {![info exists ::env(OMX_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
