# PER-LAYER RC
# M1 is the kit's correlated figure, with its capacitance kept tiny but
# positive because the kit's fit came out negative there. M2 to M7 are
# fitted to OpenRCX on four-lane derivative first run, sources a7c699a by
# flow/rc/fit_layer_rc.py, which writes them and the wire estimates below.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.20298E-02 -capacitance 1.44909E-01
set_layer_rc -layer M3 -resistance 4.76459E-02 -capacitance 1.44648E-01
set_layer_rc -layer M4 -resistance 2.03366E-02 -capacitance 1.47408E-01
set_layer_rc -layer M5 -resistance 2.31274E-02 -capacitance 1.39430E-01
set_layer_rc -layer M6 -resistance 1.20979E-02 -capacitance 1.33737E-01
set_layer_rc -layer M7 -resistance 1.23455E-02 -capacitance 1.20029E-01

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
# run. Signal M2 21.6%, M3 48.2%, M4 16.6%, M5 9.8%, M6 3.5%, M7 0.4%.
# Clock M2 22.2%, M3 39.8%, M4 14.6%, M5 22.3%, M6 1.0%, M7 0.0%.
# M1 is left out because its capacitance is a placeholder, and the run
# has no routed M1 wire.
set_wire_rc -signal -resistance 3.81258E-02 -capacitance 1.44169E-01
set_wire_rc -clock -resistance 3.65774E-02 -capacitance 1.43833E-01
