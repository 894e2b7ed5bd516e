# Arrival of scan_clk in scan_capture at each lane's clock pins, counted
# from the top's scan_clk port with the derates applied, in ps by corner:
# {earliest latest}. The top must keep every lane inside these ranges, and
# the lane closes its crossings under them.
set capture_core_pin {
    slow {200 260}
    typical {152 198}
    fast {124 163}
}
set capture_scan_pin {
    slow {208 274}
    typical {158 210}
    fast {129 172}
}

# most that the mean arrival at a lane's rx registers may differ from the
# mean arrival at its core registers, in ps by corner
set capture_balance {
    slow 15
    typical 12
    fast 10
}
