set design dab_engine
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $env(SHIFT_OUT)
set gates_as [expr {[info exists env(SHIFT_GATES)] ? $env(SHIFT_GATES) : "held"}]
if {$gates_as ni {held liberty logic_dc}} { error "SHIFT_GATES is $gates_as, not held, liberty or logic_dc" }
file mkdir $out_dir

# the clock gate's conditional fall arc, which alone stays enabled while SE is held at 1
set gate_condition {when : "(ENA) + (!ENA * SE)";}

# slow corner, as the flow and sign-off read it
set seq_dir $lib_dir
if {$gates_as eq "liberty"} {
    # a copy whose clock gates keep that arc without its condition, so the unconditional
    # CLK to GCLK arc is not disabled by the test enable
    set seq_dir $out_dir/lib
    file mkdir $seq_dir
    foreach vt {RVT LVT SLVT} {
        set name asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        set source [open $lib_dir/$name]
        set copy [open $seq_dir/$name w]
        set previous ""
        set dropped 0
        while {[gets $source line] >= 0} {
            if {[string trim $line] eq $gate_condition && [string match *combinational_fall* $previous]} {
                incr dropped
            } else {
                puts $copy $line
            }
            set previous $line
        }
        close $source
        close $copy
        if {$dropped == 0} { error "$name: no conditional clock gate arc found" }
        puts "liberty $name: condition dropped from $dropped clock gate arcs"
    }
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $env(TIMING_NETLIST)
link_design $design
read_spef $env(TIMING_SPEF)
read_sdc $env(TIMING_SDC)

set gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
if {$gates_as eq "logic_dc"} { set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name==SE"] }

# unconstrained endpoints
set check [sta::with_output_to_variable text { check_setup -verbose }; set text]
set listed [dict create]
foreach line [split $check \n] {
    if {[string match "  *" $line]} { dict set listed [string trim $line] 1 }
}
set report [open $out_dir/endpoints.rpt w]
puts $report "shift mode, slow corner, clock gates $gates_as"
puts $report "unconstrained endpoints: [dict size $listed]"
set kinds [dict create]
dict for {pin unused} $listed {
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} kind
    dict incr kinds $kind
}
dict for {kind count} $kinds { puts $report [format "  %-10s %6d" $kind $count] }
puts $report [format "worst slack: setup %.3f ps, hold %.3f ps" [worst_slack -max] [worst_slack -min]]

# clock root of a pin, through clock buffers and inverters: a port or a clock gate
proc clock_root {pin} {
    global roots
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[info exists roots($key)]} { return $roots($key) }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
        set root "port [get_full_name [get_ports -of_objects $net]]"
    } else {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set root "gate [get_full_name $cell]"
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set root [clock_root [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
        } else {
            set root "cell [get_full_name $cell]"
        }
    }
    set roots($key) $root
}

proc is_sequential {master} { regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master }
proc clock_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "lib_pin_name==CLK || lib_pin_name==clk"] 0
}
proc launch_kind {cell} {
    expr {[string match "gate *" [clock_root [clock_pin $cell]]] ? "gated" : "free"}
}

# launches in the fan-in cone of a pin: free (a register on an ungated clock or an input port),
# gated (a register behind a clock gate); constant pins and arcs are left out
interp recursionlimit {} 20000
proc cone {object} {
    global cones
    set net [get_nets -of_objects $object]
    if {$net in {"" NULL}} { return {} }
    set key [get_full_name $net]
    if {[info exists cones($key)]} { return $cones($key) }
    set cones($key) {}
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
        set port [get_ports -of_objects $net]
        set found [expr {$port ne "" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1} ? "free" : ""}]
    } elseif {[sta::pin_sim_logic_value $driver] in {0 1}} {
        set found {}
    } else {
        set cell [get_cells -of_objects $driver]
        if {[is_sequential [get_property $cell ref_name]]} {
            set found [launch_kind $cell]
        } else {
            set found {}
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                if {[sta::pin_sim_logic_value $input] in {0 1}} continue
                set found [lsort -unique [concat $found [cone $input]]]
            }
        }
    }
    set cones($key) $found
}

proc slack_text {pin} {
    set slack [get_property $pin slack_max]
    expr {$slack eq "INF" || abs($slack) > 1e20 ? "untimed" : "timed"}
}

# every check endpoint by capture clock and launches
set table [dict create]
set example [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![is_sequential $master] || [string match ICG* $master]} continue
    set capture [expr {[string match "gate *" [clock_root [clock_pin $cell]]] ? "gated" : "free"}]
    if {[string match fakeram* $master]} {
        set pins [get_pins -of_objects $cell -filter "direction==input && lib_pin_name!=clk"]
    } else {
        set pins [get_pins -of_objects $cell -filter "lib_pin_name==D || lib_pin_name==SI"]
    }
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set name [get_full_name $pin]
        regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} kind
        set launches [cone $pin]
        set launch [expr {"free" in $launches ? "free" : ([llength $launches] ? "gated only" : "none")}]
        set key [list $kind $capture $launch [expr {[dict exists $listed $name] ? "listed" : "not listed"}] [slack_text $pin]]
        dict incr table $key
        if {![dict exists $example $key]} { dict set example $key $name }
    }
}
foreach port [get_ports scan_out*] {
    set name [get_full_name $port]
    set launches [cone [get_pins -of_objects [get_nets $name] -filter "direction==output"]]
    set launch [expr {"free" in $launches ? "free" : ([llength $launches] ? "gated only" : "none")}]
    set key [list port - $launch [expr {[dict exists $listed $name] ? "listed" : "not listed"}] [slack_text [sta::get_port_pin $port]]]
    dict incr table $key
    dict lappend example $key $name
}
puts $report ""
foreach port [get_ports scan_out*] {
    set pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==output"]
    set cell [get_cells -of_objects $pin]
    while {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
    }
    puts $report [format "%-13s from %-60s clock %s" [get_full_name $port] [get_full_name $cell] [clock_root [clock_pin $cell]]]
}
puts $report "\nendpoint  capture  launch      check_setup  slack    count  example"
foreach key [lsort [dict keys $table]] {
    lassign $key kind capture launch state slack
    puts $report [format "%-9s %-8s %-11s %-12s %-8s %5d  %s" $kind $capture $launch $state $slack \
        [dict get $table $key] [lrange [dict get $example $key] 0 1]]
}

# the gates, the value on their test enable and the registers behind them
set behind [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set root [clock_root [clock_pin $cell]]
    if {[string match "gate *" $root]} { dict incr behind [lindex $root 1] }
}
puts $report "\ngate  cell  SE  registers"
foreach gate $gates {
    set name [get_full_name $gate]
    puts $report [format "%-46s %-18s SE=%s %5d" $name [get_property $gate ref_name] \
        [sta::pin_sim_logic_value [get_pins $name/SE]] [dict get $behind $name]]
}
puts $report [format "%-46s %-18s %6s %5d" "all gates" "" "" [tcl::mathop::+ {*}[dict values $behind]]]
close $report

# one gate and one register behind it, as the timer sees them
set gate [get_full_name [lindex $gates 0]]
set register {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^SDF} [get_property $cell ref_name]] && [clock_root [clock_pin $cell]] eq "gate $gate"} {
        set register [get_full_name $cell]
        break
    }
}
set trace $out_dir/gate.rpt
set title "gate $gate, SE=[sta::pin_sim_logic_value [get_pins $gate/SE]], register $register"
set file [open $trace w]
puts $file $title
close $file
puts $title
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
puts "arrival at $register/CLK"
report_arrival [get_pins $register/CLK]
report_checks -through [get_pins $register/QN] -unconstrained -format full_clock_expanded >> $trace
report_checks -to [get_pins $register/SI] -unconstrained -path_delay min_max -format full_clock_expanded >> $trace
set open_end [lindex [dict get $example [lindex [lsearch -all -inline -glob [dict keys $example] {D gated free *}] 0]] 0]
report_checks -to [get_pins $open_end] -unconstrained -format full_clock_expanded >> $trace

# worst paths of the endpoints that check_setup lists with the gates held
if {[info exists env(SHIFT_LISTED)]} {
    set source [open $env(SHIFT_LISTED)]
    set names {}
    foreach line [split [read $source] \n] {
        if {[string match "  *" $line]} { lappend names [string trim $line] }
    }
    close $source
    set pins [concat [get_pins -quiet $names] [get_ports -quiet [lsearch -all -inline $names scan_out*]]]
    set paths $out_dir/listed_paths.rpt
    set file [open $paths w]
    puts $file "[llength $pins] endpoints listed with the gates held"
    close $file
    report_checks -to $pins -path_delay max -format full_clock_expanded >> $paths
    report_checks -to $pins -path_delay min -format full_clock_expanded >> $paths
}
if {$gates_as eq "held"} {
    set copy [open $out_dir/check_setup.txt w]
    puts -nonewline $copy $check
    close $copy
}

# every shift endpoint is timed, apart from the gates' own test enables, which scan_en holds
set open 0
dict for {name unused} $listed {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr open
}
if {$open > 0} {
    puts "FAIL: shift mode, clock gates $gates_as: $open endpoints unconstrained"
    exit 1
}
puts "PASS: shift mode, clock gates $gates_as: every endpoint constrained but [dict size $listed] clock gate test enables"
