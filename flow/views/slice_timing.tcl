# One corner a session, as for the bank's views.
set corner $::env(VIEW_CORNER)
set library $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $::env(VIEW_BANK_LIB)

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(L3D_CONSTRAINTS)/l3d_slice_views.sdc
set_propagated_clock [all_clocks]

# The banks sit in the top as Liberty cells of the same corner, so every arc through them
# carries their own extracted timing.
foreach bank [get_cells u_bank*] {
  if {[get_property $bank liberty_cell] eq "NULL"} {
    error "[get_full_name $bank] has no Liberty cell"
  }
}
write_timing_model -library_name l3d_slice_$corner -cell_name l3d_slice $::env(VIEW_LIB)
