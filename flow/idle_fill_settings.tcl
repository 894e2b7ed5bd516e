# cells of the edit
set inverter INVx1_ASAP7_75t_R
set and_cells {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R}
set scan_flop SDFHx1_ASAP7_75t_R

# Drivers of the nets that spread over the output word's 100 um: the load
# enable's copy (129 pins), each fill term (12 word gates) and the fill and
# copy bits, which run from the configuration unit to the builder.
set load_buffer BUFx12f_ASAP7_75t_R
set term_cell AO22x2_ASAP7_75t_R
set value_inverter INVx2_ASAP7_75t_R

# new registers, named as synthesis of the patched RTL names them
set fill_register_name {u_config.idle_fill\[%d\]$_DFFE_PP_}
set copy_register_name {u_builder.fill_copy\[%d\]$_DFFE_PP_}

# A new flop goes on a free leaf whose flops' clock pins stay this far
# under the clock-path slew limit of 58.5 ps at the slow corner.
set leaf_slew_limit 50.0

# Repair margins of the new nets, ps. The placement estimates read the
# odu_ready paths through the new word gates about 25 ps slower than the
# routed wires do, so setup is repaired to zero slack there, and the
# extracted wires are judged after the route. Hold keeps the flow's margin.
set idle_fill_setup_margin 0
set idle_fill_hold_margin 12
