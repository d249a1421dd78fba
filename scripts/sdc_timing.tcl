set design dab_engine
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner a run, as sign-off reads them
set corner $env(TIMING_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $env(TIMING_NETLIST)
link_design $design
read_spef $env(TIMING_SPEF)

# the constraints between markers, so that their own warnings can be told from the libraries'
set ::clock_tree_built 1
puts "sdc-begin $env(TIMING_SDC)"
read_sdc $env(TIMING_SDC)
puts "sdc-read"
check_setup -verbose
puts "sdc-end"

set figures [open $env(TIMING_FIGURES) w]
puts $figures [format "%s setup %.4f" $corner [worst_slack -max]]
puts $figures [format "%s hold %.4f" $corner [worst_slack -min]]

# each port's worst slack, which shows a budget that went missing or moved
proc slack_text {value} { expr {abs($value) > 1e20 ? "none" : [format %.4f $value]} }
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    puts $figures "$corner port [get_full_name $port] setup [slack_text [get_property $port slack_max]] hold [slack_text [get_property $port slack_min]]"
}
close $figures

# the constraints as read, port budgets and all, under a title of their own in place of the dated banner
if {[info exists env(TIMING_WRITE_SDC)]} {
    set written $env(TIMING_WRITE_SDC).tmp
    write_sdc -digits 4 $written
    set source [open $written]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set copy [open $env(TIMING_WRITE_SDC) w]
    puts $copy "# $env(TIMING_TITLE)"
    puts $copy [lindex $lines [lsearch -glob $lines current_design*]]
    puts $copy "set_units -time ps -capacitance fF"
    puts $copy [join [lrange $lines [lsearch -glob $lines current_design*]+1 end] \n]
    close $copy
    file delete $written
}
