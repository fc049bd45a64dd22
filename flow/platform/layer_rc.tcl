# PER-LAYER RC
# M1 is the kit's correlated figure, with its capacitance kept tiny but
# positive because the kit's fit came out negative there. M2 to M7 are
# fitted to OpenRCX on intermediate run int, sources 01074e8 by
# flow/rc/fit_layer_rc.py, which writes them and the wire estimates below.
# M7 carried too few nets and keeps the kit's figure.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.00637E-02 -capacitance 1.53882E-01
set_layer_rc -layer M3 -resistance 5.03891E-02 -capacitance 1.26285E-01
set_layer_rc -layer M4 -resistance 1.94505E-02 -capacitance 1.81277E-01
set_layer_rc -layer M5 -resistance 2.40669E-02 -capacitance 1.57702E-01
set_layer_rc -layer M6 -resistance 1.07721E-02 -capacitance 1.11409E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# The kit leaves M8 and M9 without resistance, which stops the grid analysis.
# Values are the extraction rules' minimum-width figures; these layers carry
# power only, so no signal estimate depends on them.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.43296E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.43919E-01

# Vias
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Wire estimates
# Averages of the M2 to M7 values, weighted by routed length on the same
# run. Signal M2 22.4%, M3 47.2%, M4 16.8%, M5 9.3%, M6 3.7%, M7 0.4%.
# Clock M2 21.8%, M3 40.1%, M4 13.3%, M5 24.0%, M6 0.8%, M7 0.0%.
# M1 is left out because its capacitance is a placeholder, and the run
# has no routed M1 wire.
set_wire_rc -signal -resistance 3.87630E-02 -capacitance 1.44225E-01
set_wire_rc -clock -resistance 3.73890E-02 -capacitance 1.47059E-01
