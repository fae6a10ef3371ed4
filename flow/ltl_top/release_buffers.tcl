# The band's port buffers may be resized again once they are placed

set group [[ord::get_db_block] findGroup pin_band]
foreach inst [$group getInsts] {
    unset_dont_touch [get_cells [$inst getName]]
}
