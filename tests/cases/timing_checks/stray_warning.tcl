# BAD INPUT
# A load on a port that the design lacks: the timer warns, and the session
# must fail on that warning, although two warnings of reading the extracted
# wires are let stand
set_load 0.010 [get_ports no_such_port]
