set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $env(ABSTRACT_LEF)

# the block must come back as a macro of the die's size with all its pins
set master [[ord::get_db] findMaster dab_engine]
if {$master eq "NULL"} { error "$env(ABSTRACT_LEF) holds no macro dab_engine" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins [llength [$master getMTerms]]
puts [format "abstract dab_engine: class %s, %.3f x %.3f um, %d pins" [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $pins]
if {$pins != $env(ABSTRACT_PINS)} { error "$pins pins in the abstract, $env(ABSTRACT_PINS) expected" }
