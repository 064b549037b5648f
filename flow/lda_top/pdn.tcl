add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, M5, M8 and M9 mesh
# the rows reach M5 straps, and M8 straps across the rows, the slices and the DMA buffer join the M5 straps and the
# M9 straps of their net. The rails' stacks end on M5, so no shape of one net stands on M6 to M8 under a strap of the
# other. No signal runs on M8 or M9, so their straps take what the deck allows: at most 2 um wide (M8.W.5, M9.W.5)
# and 1 um apart (M8.S.8, M9.S.8). The stacks from M5 keep eight rows of cuts, since their M6 pads may be no higher
# than 0.64 um (M6.W.2)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 3.44
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 2.7
# the rails join their M2 twins by one V1 cut every 0.18 um rather than a full array, whose 4.4 million cuts held
# about 10 GB of the detailed router's memory. a cell current reaches its cut through at most 0.09 um of M1. at
# 0.54 um the clock leaf buffers' drop on VSS went over its limit, and at 0.18 um the slices' feed buffers' while they
# stood at the spine rows' end, 9 um from a VSS strap; they now stand between two straps (cts_after.tcl)
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch 0.18
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# their M8 straps continue the core's, and stack down to the slices' M5 pins at every crossing
define_pdn_grid -name slice -macro -cells lda_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# DMA buffer
# the macro's supply pins run east-west on M4: M5 straps cross them and reach the core's M8 straps, which run over
# the macro (no halo), since a grid of its own had left the macro one M9 strap and a drop of 11%
define_pdn_grid -name buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
