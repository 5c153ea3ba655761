# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 under every row, M5 and M6 straps every 20 rows, so no
# rail runs more than 2.7 um to a strap. The M6 straps are the partition's
# supply pins, where the top's M7 straps land.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# DELAY-LINE MEMORY
# The register file draws 3 mW through thin M4 stripes across its width. The
# core straps cross it only twice, which left 1.3% of drop at its centre, so
# its own grid adds M5 straps every 1.08 um over it, tied to the M6 straps.
define_pdn_grid -name memory -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
