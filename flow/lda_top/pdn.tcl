add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and M9 mesh
# the M9 straps are the block's supply pins, and the rows reach them through one via stack a crossing, held to
# two cuts wide so that it leaves the M3 to M7 tracks under each strap open for the spine
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
# the cut pitch keeps the V6 and V8 cuts of the stack apart as the deck wants
add_pdn_connect -grid top -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# slices
# pdngen's M8 straps run only over the macros: it takes M8 in the core grid for the rails' partner layer, finds
# every row between two M8 straps unconnected and stops (PDN-0179). flow/lda_top/pdn_mesh.tcl draws the M8 straps
# over the rows after it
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
