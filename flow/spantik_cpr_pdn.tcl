# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
# They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TOP GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the column, the strips and
# the channel; the lanes block those layers. M7 straps run north to south
# over everything and land on the lanes' M6 pins. M8 and M9 bring the supply
# from the bumps, one per rail every 50 um. M9, which takes the bumps and is
# thin, has straps every 5 um, since at 10 um the current of a bump spread so
# poorly that the south-east corner dropped 2.25% (runs record 12). M8 stays
# at 10 um, because each M7-M8 crossing is a via that M7's signals must pass.
# The M6-M7 and M8-M9 vias take a cut pitch that keeps the deck's via spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -macro -cells cpr_lane -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# TABLE MEMORIES
# Supply on M4 stripes, reached by the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
