# a hand-off constraint file with its reference pins taken out, so that every port budget
# counts from the clock edge instead of the mean clock arrival
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file
set count [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "removed $count reference pins: $copy"
if {$count == 0} {
  exit 1
}
