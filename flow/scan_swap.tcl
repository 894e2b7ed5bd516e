source flow/common.tcl
load_stage 2_power_grid 0

# Every flop but the reset synchronizers' takes its scan twin. The twin has
# the same CLK, D and QN, so the functional nets stay. SE goes to scan_en,
# and SI is left for the stitch after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect
puts "scan flops: $swapped"

save_stage 3_scan_swap
