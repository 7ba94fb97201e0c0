# =============================================================================
# pdn.tcl : top power grid from the rails to M9
# =============================================================================
# Rails on M1 and M2 and straps on M5 and M6 feed the cells, as in the bank.
# M7 straps cross the banks and drop onto their M6 supply pins, and M8 and M9
# carry the supply from the bumps. Signals keep to M7 and below.

source [file join [file dirname [info script]] .. load.tcl]

set bank_master [env_or BANK_MASTER obf_bank]
set sram_master [env_or SRAM_MASTER fakeram7_64x256]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 6.48 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 6.48 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays here break the deck's V6 and V8 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Banks
# =============================================================================
# The core straps keep 1 um off the banks. Without that halo the M6 straps
# along u_bank0's south edge took a second, overlapping row of V6 cuts where
# the bank's M7 straps end on them, and the top's M5 straps crowded its pins.

define_pdn_grid -macro -name bank -cells $bank_master -voltage_domains CORE -grid_over_boundary \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

# =============================================================================
# Staging SRAMs
# =============================================================================
# Their supply pins run across them on M4, under straps of their own on M5.

define_pdn_grid -macro -name staging -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

# =============================================================================
# Results
# =============================================================================

run_hook pdn_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
