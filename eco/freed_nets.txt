# Released nets that the ECO reroutes with the nets that it touches. The
# router in eco/route_touched.py does not hold its new wires to the corner
# spacing of M2 and M3 against the held wires. Sign-off's routing check found
# the first three too close to the new csr_araddr buffer outputs on the first
# ECO route, and the fourth too close to the rerouted _23840_ on the second.
_23840_
_23841_
_03578_
_23836_
