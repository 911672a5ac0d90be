# Wire parasitics for repair

# Take the platform's values with 1.2 times the capacitance. On run 10's routed database sign-off's
# slow-corner extraction gave 1.03 to 1.2 times the flow's estimate on nets that the router had not
# detoured, as sign-off scales the kit's nominal capacitance by 1.12 at that corner.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.02945E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.19398E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.99745E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.02892E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.07686E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.73774E-04
