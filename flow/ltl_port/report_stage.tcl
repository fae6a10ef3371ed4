# Setup at SS per clock on the placed partition, with the functional constraints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $report "clock      period_ps  wns_ps   tns_ps  failing_endpoints"
foreach clock {core_clk tx_clk rx_clk} {
    set period [get_property [get_clocks $clock] period]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $report [format "%-10s %9.1f %7.1f %8.1f  %d" $clock $period $worst $total $failing]
}

# Worst path families for the RTL: register names without their bit index, the worst
# slack of each family and how many endpoints it has among the worst 2,000.
proc family {pin} {
    regsub {/[A-Z]+$} [get_full_name $pin] {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_.*$} $name {} name
    return $name
}
foreach clock {core_clk tx_clk rx_clk} {
    set families {}
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow \
                      -group_path_count 2000 -endpoint_path_count 1] {
        set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $families $key]} {
            dict set families $key [list $slack 0]
        }
        lassign [dict get $families $key] worst count
        dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
    }
    puts $report "\n$clock: worst path families (slack ps, endpoints)"
    set ranked [lsort -real -index 1 [lmap {key value} $families {list $key [lindex $value 0] [lindex $value 1]}]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry key slack count
        puts $report [format "%7.1f %5d  %s" $slack $count $key]
    }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end \
    >> $::env(REPORTS_DIR)/place_paths.txt
puts [read [open $::env(REPORTS_DIR)/place_timing.txt]]
