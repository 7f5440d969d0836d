# a timing model with the delays of one output's arcs raised, in a copy
lassign $argv source copy pin delay
set file [open $source]
set text [read $file]
close $file
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
  puts "no pin $pin in $source"
  exit 1
}
set stop [string first "\n    pin(" $text $start+1]
if {$stop < 0} {
  set stop [string length $text]
}
set block [string range $text $start [expr {$stop - 1}]]
set changed 0
set result {}
set rest $block
while {[regexp -indices {cell_(rise|fall)\([^)]*\) \{\s*values\(([^;]*)\);} $rest match kind values]} {
  lassign $values first last
  set numbers [string range $rest $first $last]
  set raised [regsub -all {[-0-9.]+} $numbers "\[format %.5f \[expr {& + $delay}\]\]"]
  append result [string range $rest 0 [expr {$first - 1}]] [subst -nobackslashes -novariables $raised]
  set rest [string range $rest [expr {$last + 1}] end]
  incr changed
}
append result $rest
set file [open $copy w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$result[string range $text $stop end]
close $file
puts "raised $changed delay tables of $pin by $delay ns: $copy"
if {$changed == 0} {
  exit 1
}
