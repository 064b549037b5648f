add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, M5, M8 and M9 mesh
# the rows reach M5 straps under the M9 straps; M8 straps across the rows join the M5 and M9 straps of their net, so
# that the current spreads between the M9 straps on M8 rather than on the rails. The rails' stacks end on M5, so no
# shape of one net stands on M6 to M8 under a strap of the other
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 3.44
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slice -macro -cells lda_slice -voltage_domains CORE -halo {0 0 0 0}
# the via stacks from M5 take the M8 strap's height for their M6 pads, and 1.6 um straps broke the deck's 0.64 um
# limit on M6 (M6.W.2), so the M8 straps are 0.576 um wide. V7 cuts at a strap's edge lacked their M7 enclosure
# (V7.M7.EN.1), so the stacks keep four rows of cuts at the strap's middle
add_pdn_stripe -grid slice -layer M8 -width 0.576 -spacing 4.824 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# DMA buffer
# the macro's supply pins run east-west on M4: M5 straps cross them and reach the mesh through M8
define_pdn_grid -name buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid buffer -layer M8 -width 0.576 -spacing 4.824 -pitch 10.8 -offset 2.7
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid buffer -layers {M8 M9} -cut_pitch 0.114
