# Parasitic annotation after read_spef, for the project's own timing scripts.
#
# A SPEF net that the design does not hold is skipped with a warning (STA-1650), and its driver is
# then timed with no wire at all. annotation_check lists the drivers left so: it returns
# {unannotated partial unloaded report}, where unannotated names the loaded drivers without
# parasitics, partial counts those annotated in part, unloaded counts drivers with no load (an input
# that nothing reads has no net to annotate), and report is the timer's own text. It raises an error
# where that text cannot be read.
proc annotation_check {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the parasitic annotation report could not be read"
  }
  set unannotated {}
  set unloaded 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "part"}]
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set object [get_ports -quiet $name]
      if {$object eq ""} {
        set object [get_pins -quiet $name]
      }
      if {$object ne "" && [llength [get_fanout -from $object -pin_levels 1 -flat]] <= 1} {
        incr unloaded
      } else {
        lappend unannotated $name
      }
    }
  }
  return [list $unannotated $partial $unloaded $annotation]
}
