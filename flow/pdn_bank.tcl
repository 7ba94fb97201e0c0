# =============================================================================
# pdn_bank.tcl : bank power grid
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================
# Rails on M1 and M2 under every row, M5 straps across them and M6 straps on
# top, which carry the block's supply pins for the top's grid to land on.

set pitch [env_or PDN_STRAP_PITCH 5.4]

define_pdn_grid -name core -voltage_domains CORE -pins [env_or PDN_PIN_LAYER M6]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================
# The SRAMs' supply pins are M4 bars across the whole macro, so M5 straps over
# the macro land on every one of them.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [env_or SRAM_MASTER fakeram_256x128] \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [env_or SRAM_STRAP_OFFSET 1.5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# =============================================================================
# Results
# =============================================================================

run_hook pdn_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
