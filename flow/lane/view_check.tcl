# Reads the lane's timing views and fails unless the top can time the parser ports through them:
# every key input (key_valid, key_data, key_len) has setup and hold arcs against qclk, every rpt_* output a clock-to-output arc from qclk,
# and pclk a clock-to-output arc from core_clk. OpenSTA's report_lib_cell crashes on these views, so the text is read.
#
# Usage: tclsh flow/lane/view_check.tcl VIEW.lib ...

proc pin_arcs {text} {
  set arcs {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      set current $related
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type] && $pin ne ""} {
      dict lappend arcs $pin "$current:$type"
    }
  }
  return $arcs
}

set failed 0
foreach view $argv {
  set file [open $view]
  set arcs [pin_arcs [read $file]]
  close $file

  set counts {keys 0 keys_timed 0 reports 0 reports_timed 0}
  dict for {pin found} $arcs {
    if {[regexp {^key_(valid|data|len)} $pin]} {
      dict incr counts keys
      if {"qclk:setup_rising" in $found && "qclk:hold_rising" in $found} {
        dict incr counts keys_timed
      }
    } elseif {[string match rpt_* $pin]} {
      dict incr counts reports
      if {"qclk:rising_edge" in $found} {
        dict incr counts reports_timed
      }
    }
  }
  set pclk_timed [expr {[dict exists $arcs pclk] && "core_clk:rising_edge" in [dict get $arcs pclk]}]

  puts [format "%s: keys with setup and hold on qclk %d of %d, reports from qclk %d of %d, pclk from core_clk %s" \
    [file tail $view] [dict get $counts keys_timed] [dict get $counts keys] \
    [dict get $counts reports_timed] [dict get $counts reports] [expr {$pclk_timed ? "yes" : "no"}]]
  if {[dict get $counts keys] == 0 || [dict get $counts keys_timed] != [dict get $counts keys]
      || [dict get $counts reports] == 0 || [dict get $counts reports_timed] != [dict get $counts reports] || !$pclk_timed} {
    set failed 1
  }
}
if {$failed || ![llength $argv]} {
  puts "view check: FAILED"
  exit 1
}
