# The floorplan's timing repair is left out: the netlist is not placed yet, and its reset and
# scan enable are single nets whose fanout reads tens of nanoseconds without wires, so that
# repair buffers and sizes for delays that no layout has. Design-rule repair builds those
# trees after global placement, where their loads have places.
proc ::repair_timing_helper {args} {
  puts "floorplan: no timing repair before placement"
}
