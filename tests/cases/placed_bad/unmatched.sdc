# Functional mode constraints with a load on a port that the design lacks
source constraints/func.sdc
set_load 0.005 [get_ports no_such_port]
