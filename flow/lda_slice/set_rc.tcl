source $::env(PLATFORM_DIR)/setRC.tcl

# M2 and M3 resistance
# the platform's figures read about 0.6 of what extraction gives on the routed slice, vias included (77.3 and 56.9
# ohm/um fitted over 4,973 nets of the build of commit 50e1ccc, against 46.2 and 36.3). repair at global route then
# passed long nets of small drivers that read up to 331 ps of slew once extracted. M4 and M5 fit the platform's
# figures within 3%, and so does the capacitance of every layer within 8%
set_layer_rc -layer M2 -resistance 7.73E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 5.69E-02 -capacitance 1.53955E-01
