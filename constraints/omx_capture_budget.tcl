# Arrival of scan_clk in scan_capture at each lane's clock pins, counted
# from the top's scan_clk port with the derates applied, in ps by corner:
# {earliest latest}. The top must keep every lane inside these ranges, and
# the lane closes its crossings under them. Each corner's pair is centred
# on the arrivals of a top built by this flow (scripts/capture_ranges.py).
set capture_core_pin {
    slow {214.5 277.5}
    typical {162 210}
    fast {132.5 170.5}
}
set capture_scan_pin {
    slow {224.5 290.5}
    typical {167 217}
    fast {131.5 172.5}
}

# Each range is as wide as the lane closes under, so the top keeps its
# pins at least capture_room ps inside both ends. Because a lane's two
# ranges move together, the room is set across the four lanes: the latest
# scan_clk pin less the earliest core_clk pin (scan_clk), and the reverse
# (core_clk), may span at most these ps by corner ("-" where none is set).
set capture_room 2
set capture_spans {
    slow {scan_clk 72 core_clk 49}
    typical {scan_clk - core_clk -}
    fast {scan_clk 36 core_clk 35}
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
