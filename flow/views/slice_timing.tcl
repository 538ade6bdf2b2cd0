# One corner a session, as for the bank's views.
source [file join [file dirname [info script]] cell_libraries.tcl]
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
