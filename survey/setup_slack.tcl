source [file join [file dirname [info script]] session.tcl]
set corner [survey_setting SURVEY_CORNER]
set work [survey_setting SURVEY_WORK]
open_signoff_session $corner func
set block [ord::get_db_block]

set clock_tree [walk_clock_tree clk]
set clock_cells [dict create]
foreach name [concat [dict get $clock_tree tree] [dict keys [dict get $clock_tree gates]]] {
  dict set clock_cells $name 1
}

# WORST SLACK THROUGH EACH CELL
# A pin's slack is that of the worst path through it, so a cell's figure is
# the least over its pins. Clock tree cells carry the slack of every path
# that they clock and are filed apart.
set stream [open_output $work/cells_$corner.tsv]
puts $stream "instance\tcell\tclass\tworst_setup_slack_ps"
set timed 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set worst INF
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]
        && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "INF"} {
    incr timed
    set worst [format %.3f $worst]
  }
  if {[dict exists $clock_cells [$db_inst getName]]} {
    set class clock
  } elseif {[regexp {^hold[0-9]+$} [$db_inst getName]]} {
    set class hold_buffer
  } elseif {[is_register $master]} {
    set class register
  } else {
    set class logic
  }
  puts $stream [join [list [plain [get_full_name $inst]] [$master getName] $class $worst] \t]
}
if {!$timed} {
  error "survey: no cell on a timed path"
}
close_output $stream $work/cells_$corner.tsv
report_worst_slack -max -digits 2
