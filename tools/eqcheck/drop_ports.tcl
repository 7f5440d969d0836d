# Copies a netlist with some output ports of its top turned into plain wires,
# so that the copy matches a reference written without them.
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

regexp -indices [format {module\s+%s\s*\(} $top] $text found
set head [lindex $found 0]
set tail [string first ";" $text $head]
set header [string range $text $head $tail]
set kept {}
foreach name [split [string range $header [string first ( $header]+1 end-2] ,] {
    set name [string trim $name]
    if {$name ni $ports} { lappend kept $name }
}
set text [string replace $text $head $tail "module $top\([join $kept {, }]\);"]

foreach port $ports {
    regsub -line [format {^(\s*)output (\[[0-9:]+\] )?%s;} $port] $text "\\1wire \\2$port;" text
}

set file [open $target w]
puts -nonewline $file $text
close $file
