# Liberty view of the routed block at one corner, or the constraints as the chip reads them
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# timing view
if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name track_fitter \
    $::env(HANDOFF_LIB)
}

# The written constraints hold the port budgets as numbers against the routed tree, so the
# chip reads them without the sign-off helper that the SDC sources.
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  write_sdc $::env(HANDOFF_CONSTRAINTS)
}
