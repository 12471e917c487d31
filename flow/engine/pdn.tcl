# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 with M5 and M6 straps as in the slice, under M7 straps that run north over
# the whole die. The M7 straps are the block's supply pins, fed where the NIC's M8 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart where the deck wants 45 nm, so the cut pitch is given here
# and in the slice grid below.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICE GRID
# The slices' supply pins are M6 straps across the whole slice, and the M7 straps land on them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells reduction_slice -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
