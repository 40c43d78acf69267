# Lane partition power grid

source $::env(PROJECT_ROOT)/flow/common/stage.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build M1 and M2 rails under the rows, M5 and M6 straps, and M6 pins for
# the top. The M2 rails, joined to M1 along their length, take the rail
# resistance to 40%. The M5 straps stand 2.7 um apart, half the M6 pitch,
# so that no row that ends at a RAM's halo runs more than 2.7 um from a
# strap. At 5.4 um such rows between the slot RAMs dropped 9 mV.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $PDN_LAYERS end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the RAMs' M4 rails to the M5 straps above them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $MACRO_MASTER \
  -halo [lrepeat 4 $MACRO_HALO]
add_pdn_connect -grid rams -layers {M4 M5}

# Build, check and save.
# The grid ends on M6, so no via here needs a -cut_pitch: that is for the
# top's M6 to M7 connection onto these pins.
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(STAGE_OUTPUT)
