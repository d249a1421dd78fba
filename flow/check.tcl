source flow/settings.tcl

read_db $env(CHECK_DB)
foreach lib $slow_libs { read_liberty $lib }
read_sdc $env(CHECK_SDC)

set block [ord::get_db_block]
set failures {}

# every endpoint constrained, every register clocked, every port given a delay
if {![check_setup -verbose]} { lappend failures "check_setup found unconstrained or unclocked objects" }

# macros fixed, inside the core, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$inst getName] [$other getName]] > 0} continue
        set with [$other getBBox]
        if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and each supply grid in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
    }
}
if {$loose} { lappend failures "$loose supply pins are not on a supply net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net grid: $message" }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: [file tail $env(CHECK_SDC)] on [file tail $env(CHECK_DB)]"
