source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan

# SUPPLY CONNECTIONS
add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# The block draws about 120 mW on 0.022 mm2 at the typical corner (5.4 W/mm2), so the straps are dense: the
# first grid (M5 and M6 at 10.8 um, M7 at 21.6, M8 and M9 1.6 um wide at 21.6) dropped 46 to 60 mV
# everywhere, mostly in its upper layers. M5 and M7 both run north-south in this kit, so M6 straps tie them.
# The M8/M9 mesh carries the block's supply pins on M9; 2.0 um is the widest that M8 and M9 allow, and such
# straps need 1.0 um between them. M9 has a strap of each rail every 6.0 um, the densest that spacing allows,
# because a chip that feeds the straps only at the block's north and south edges dropped 4.1% with one every
# 10.8 um, and the current then runs the length of the block on M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Default via arrays break the kit's cut spacing above M6 (V6 and V8).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The RAMs' supply pins are M4 bars across the macro, and each RAM draws up to 10 mA through them. Dense
# M5, M6 and M7 straps over the macro carry that current up to the core's M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net

save_stage 2_pdn
