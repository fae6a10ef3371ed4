# Copy of a placed database with one fault, as a bad input that a check must reject:
# BAD_INPUT=pin moves scan_en to the north edge, BAD_INPUT=supply cuts one cell's VDD.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

switch $::env(BAD_INPUT) {
    pin {
        set die [$block getDieArea]
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        place_pin -pin_name scan_en -layer M5 -location [list 100.044 [expr {double([$die yMax]) / $micron}]] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
    supply {
        set inst [lindex [$block getInsts] 0]
        [$inst findITerm VDD] disconnect
        puts "bad_input.tcl: [$inst getName]/VDD disconnected"
    }
}

write_db $::env(BAD_ODB)
