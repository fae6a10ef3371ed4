# Names that this OpenROAD's hold repair gives its buffers

source [file join [file dirname [info script]] ../../../scripts/own/common.tcl]

set options [own::arguments {
    out {}
    prefix hold
}]
# Every cell that repair_timing -hold adds must carry the name that cell_shares.tcl
# counts, or hold buffers would go uncounted.
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir [dict get $options out]
set netlist [file join [dict get $options out] hold_names.v]
set file [open $netlist w]
puts $file "module hold_names (input clk, input d, output q);
  wire middle;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(middle));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .QN(q));
endmodule"
close $file

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
own::read_libraries fast
read_verilog $netlist
link_design hold_names
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.3
detailed_placement

# The input arrives 80 ps before the clock edge at its earliest.
create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk -min -80 [get_ports d]
set_input_delay -clock clk -max 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
estimate_parasitics -placement
repair_timing -hold -hold_margin 20

set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] ni {first second}} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set named [lsearch -all -inline -regexp $added "^[dict get $options prefix]\[0-9\]+ (BUF|HB)"]
own::result [expr {[llength $added] && [llength $named] == [llength $added]}] hold_names \
    "[llength $added] cells added by hold repair, [llength $named] named [dict get $options prefix]N on a buffer or delay cell: [lrange $added 0 3]"
own::finish
