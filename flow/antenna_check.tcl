read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)

# ANTENNA CHECK
# Each rule that a gate pin breaks is listed as pin, layer, rule and ratio, one a line.
check_antennas -report_file $::env(ANTENNA_REPORT)
set channel [open $::env(ANTENNA_REPORT)]
set lines [split [read $channel] "\n"]
close $channel

set broken {}
foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
        continue
    }
    if {[regexp {Required ratio:\s+[0-9.]+ \(([A-Za-z ]+)\) \(VIOLATED\)} $line -> rule]} {
        lappend broken [list $pin $layer [string map {" " _} $rule] $ratio]
    }
}
set channel [open $::env(ANTENNA_PINS) w]
foreach entry $broken {
    puts $channel [join $entry " "]
}
close $channel
puts "antenna check: [llength $broken] rules broken"
if {[llength $broken] && [info exists ::env(ANTENNA_CLEAN)]} {
    error "[llength $broken] antenna rules broken, see $::env(ANTENNA_REPORT)"
}
