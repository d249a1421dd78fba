# each view must hold the block with all its pins
foreach path $env(LIBERTY_FILES) {
    set source [open $path]
    regexp {library\s*\(\s*"?([^")]+)"?\s*\)} [read $source] -> name
    close $source
    read_liberty $path
    set pins 0
    foreach pin [get_lib_pins -quiet $name/dab_engine/*] { if {![$pin is_bus]} { incr pins } }
    puts "liberty $path: library $name, $pins pins of dab_engine"
    if {$pins != $env(LIBERTY_PINS)} { error "$pins pins of dab_engine in $path, $env(LIBERTY_PINS) expected" }
}
report_units
