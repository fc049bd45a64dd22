# PER-LAYER RC
# M1 is the kit's correlated figure, with its capacitance kept tiny but
# positive because the kit's fit came out negative there. M2 to M7 are
# fitted to OpenRCX on the recorded sign-off run of sources 5c529ec by
# flow/rc/fit_layer_rc.py, which writes them and the wire estimates below.
# M7 carried too few nets and keeps the kit's figure.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.96475E-02 -capacitance 1.71232E-01
set_layer_rc -layer M3 -resistance 5.17761E-02 -capacitance 1.17194E-01
set_layer_rc -layer M4 -resistance 1.89031E-02 -capacitance 1.82087E-01
set_layer_rc -layer M5 -resistance 2.37125E-02 -capacitance 1.52318E-01
set_layer_rc -layer M6 -resistance 1.26913E-02 -capacitance 1.28406E-01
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
# run. Signal M2 23.9%, M3 47.3%, M4 18.0%, M5 7.3%, M6 3.3%, M7 0.2%.
# Clock M2 20.9%, M3 39.6%, M4 14.9%, M5 23.3%, M6 1.2%, M7 0.2%.
# M1 is left out because its capacitance is a placeholder, and the run
# has no routed M1 wire.
set_wire_rc -signal -resistance 3.95347E-02 -capacitance 1.44787E-01
set_wire_rc -clock -resistance 3.72896E-02 -capacitance 1.46496E-01
