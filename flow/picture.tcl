# =============================================================================
# picture.tcl : PNG of a DEF
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS)    { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

# About 1,300 pixels across a bank; the default resolution fails to write.
save_image -resolution 0.1 $::env(OUT_PNG)
