read_db $::env(A1_CHECK_ODB)
set block [ord::get_db_block]
drt::check_drc -box $::env(A1_CHECK_BOX) -output_file $::env(A1_CHECK_REPORT) -marker_name a1_check
set category [$block findMarkerCategory a1_check]
puts "markers: [expr {$category eq {NULL} ? 0 : [$category getMarkerCount]}]"
