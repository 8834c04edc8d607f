# provisional timing view of the slice, one corner a session
# From the slice's placed database with ideal clocks, in the functional
# mode, and from constraints without a driving cell, which the view would
# otherwise count into every arc.
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pcrf_slice_$::env(CORNER_NAME) -cell_name pcrf_slice \
  $::env(SLICE_LIB)
