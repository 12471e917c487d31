# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 with M5 and M6 straps as in the slice, under M7 straps that run north over
# the whole die. The M7 straps are the block's supply pins, fed where the NIC's M8 straps cross.
# Each slice draws 29.4 mW through the M7 straps above it, fed only every 80 um on each net, so M7
# is at the kit's widest strap (0.544 um) and closest pitch. At a 10.8 um pitch the drop over a
# slice was 5.7% of the supply; M7 carries little else (17 mm of signal wire in engine route 9).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 2.0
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
