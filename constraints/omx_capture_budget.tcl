# Arrival of scan_clk in scan_capture at each lane's clock pins, counted
# from the top's scan_clk port with the derates applied, in ps by corner:
# {earliest latest}. The top must keep every lane inside these ranges, and
# the lane closes its crossings under them.
set capture_core_pin {
    slow {233 296}
    typical {173.5 221.5}
    fast {141 179}
}
set capture_scan_pin {
    slow {243 309}
    typical {178.5 228.5}
    fast {140 181}
}

# most that the mean arrival at a lane's rx registers may differ from the
# mean arrival at its core registers, in ps by corner
set capture_balance {
    slow 15
    typical 12
    fast 10
}

# In both test modes the tester holds every signal input of the top from
# before each scan_clk pulse until this long after the mean arrival of
# scan_clk at the registers, in ps: in the capture cycle, and in shift, where
# these inputs reach only D pins that scan_en deselects. In shift the scan
# inputs keep a hold budget of 0. The lane's inputs from the top's ports
# (rx_data, and scan_in in capture) take it too; its inputs from the top's
# registers keep a hold budget of 0.
set test_input_hold 1000
