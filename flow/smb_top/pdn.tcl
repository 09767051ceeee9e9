# Top power grid

# Connect the supplies, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6 in the top's own area, M7 over everything as the pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts
# pdngen's default V6 arrays stand 34 nm apart, against the 45 nm that the
# deck asks for, so every M6 to M7 connection gets a wider cut pitch.
set v6_cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the partitions' M6 pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {smb_slice smb_stats} -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch
