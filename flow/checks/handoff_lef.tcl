# A hand-off LEF read back with the technology LEF: its size and each pin's
# direction, use and shapes, written to CHECK_REPORT

foreach lef $::env(CHECK_LEFS) { read_lef $lef }

set db [ord::get_db]
set master [$db findMaster $::env(CHECK_MACRO)]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL  no macro $::env(CHECK_MACRO) in $::env(CHECK_LEFS)"
    exit 2
}
set micron [expr {double([[$db getTech] getDbUnitsPerMicron])}]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "size %.4f %.4f" [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
foreach term [$master getMTerms] {
    set line "pin [$term getName] [$term getIoType] [$term getSigType]"
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            append line [format " %s %.4f %.4f %.4f %.4f" [$layer getName] [expr {[$box xMin] / $micron}] \
                [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
    }
    puts $report $line
}
close $report
