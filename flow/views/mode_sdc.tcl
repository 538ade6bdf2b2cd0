set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set library $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $library/fakeram_256x64.lib
if {$level eq "l3d_slice"} {
  read_liberty $::env(VIEW_BANK_LIB)
}

# DESIGN
# The sign-off SDC takes its port reference register from the built tree, so it is read against
# the routed database with its parasitics, and the resolved constraints are written out.
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(VIEW_SDC_FILES) {
  source $sdc
}
if {[get_property [get_clocks clk] is_propagated] != 1} {
  error "clk is not propagated after the $mode constraints"
}
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)
