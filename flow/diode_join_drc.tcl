# Routing check of the diode join: the router's own design rule check around
# every cell that the join added, on the database that it wrote. Fails on any
# violation, or when the join's list of places is missing.
read_db $::env(JOIN_OUTPUT)
set boxes_file $::env(JOIN_BOXES)
if { ![file exists $boxes_file] } {
  error "diode join check: $boxes_file is missing"
}
set report_file $::env(REPORTS_DIR)/5_6_join_drc.rpt
set all [open $report_file w]
set checked 0
set violations 0
set boxes [open $boxes_file]
while { [gets $boxes line] >= 0 } {
  if { [llength $line] != 4 } {
    error "diode join check: unparsed line '$line' in $boxes_file"
  }
  set part $::env(REPORTS_DIR)/5_6_join_drc_part.rpt
  drt::check_drc -box $line -output_file $part
  set stream [open $part]
  set text [read $stream]
  close $stream
  incr violations [regexp -all -line {^\s*violation type} $text]
  puts -nonewline $all $text
  incr checked
}
close $boxes
close $all
puts "Diode join check: $checked places, $violations routing violations"
if { $violations > 0 } {
  error "diode join check: $violations routing violations around the new diodes (see $report_file)"
}
