# Wire model of synthesis, kept by hand
# Synthesis places no cell, so it needs only a fair length per unit of wire.
# These are the values of the first fit to the maximum rules (make fit-rc on
# the routed layout of commit ba1a5c7), which read about 5% more capacitance
# than sign-off's extraction. A refit of layer_rc_fitted.tcl leaves them,
# and so the netlist, as they are. Units: kohm/um and pF/um, cuts kohm.
set_layer_rc -layer li1  -resistance 7.5294e-02 -capacitance 1.4390e-04
set_layer_rc -layer met1 -resistance 1.4260e-03 -capacitance 1.6121e-04
set_layer_rc -layer met2 -resistance 1.1595e-03 -capacitance 1.4861e-04
set_layer_rc -layer met3 -resistance 9.4879e-04 -capacitance 1.7525e-04
set_layer_rc -layer met4 -resistance 6.4202e-04 -capacitance 1.3961e-04
set_layer_rc -layer met5 -resistance 1.7812e-05 -capacitance 1.7248e-04
set_layer_rc -via mcon  -resistance 9.3000e-03
set_layer_rc -via via   -resistance 4.5000e-03
set_layer_rc -via via2  -resistance 3.4100e-03
set_layer_rc -via via3  -resistance 3.4100e-03
set_layer_rc -via via4  -resistance 3.8000e-04
set_wire_rc -signal -h_resistance 1.6870e-03 -h_capacitance 2.5950e-04 -v_resistance 1.5312e-03 -v_capacitance 2.2168e-04
