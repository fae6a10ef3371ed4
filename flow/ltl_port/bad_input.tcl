# Copy of a placed database with scan_en moved to the north edge, as a bad input
# that the floorplan check must reject

read_db $::env(CHECK_SOURCE)
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name scan_en -layer M5 -location [list 100.044 [expr {double([$die yMax]) / $micron}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(CHECK_ODB)
