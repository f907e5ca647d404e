# Reads the lane's timing views and fails unless the top can time the parser ports through them:
# every key input (key_valid, key_data, key_len) has setup and hold arcs against qclk, every rpt_* output a clock-to-output arc from qclk,
# pclk a clock-to-output arc from core_clk, and every scan_out bit a clock-to-output arc from core_clk, without which
# the top leaves its scan_out ports of the lanes' chains unconstrained (run cms-12). OpenSTA's report_lib_cell crashes
# on these views, so the text is read.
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

  set counts {keys 0 keys_timed 0 reports 0 reports_timed 0 scan 0 scan_timed 0}
  dict for {pin found} $arcs {
    if {[regexp {^key_(valid|data|len)} $pin]} {
      dict incr counts keys
      if {"qclk:setup_rising" in $found && "qclk:hold_rising" in $found} {
        dict incr counts keys_timed
      }
    } elseif {[string match scan_out* $pin]} {
      dict incr counts scan
      if {"core_clk:rising_edge" in $found} {
        dict incr counts scan_timed
      }
    } elseif {[string match rpt_* $pin]} {
      dict incr counts reports
      if {"qclk:rising_edge" in $found} {
        dict incr counts reports_timed
      }
    }
  }
  set pclk_timed [expr {[dict exists $arcs pclk] && "core_clk:rising_edge" in [dict get $arcs pclk]}]

  puts [format "%s: keys with setup and hold on qclk %d of %d, reports from qclk %d of %d, pclk from core_clk %s, scan outputs from core_clk %d of %d" \
    [file tail $view] [dict get $counts keys_timed] [dict get $counts keys] \
    [dict get $counts reports_timed] [dict get $counts reports] [expr {$pclk_timed ? "yes" : "no"}] \
    [dict get $counts scan_timed] [dict get $counts scan]]
  if {[dict get $counts keys] == 0 || [dict get $counts keys_timed] != [dict get $counts keys]
      || [dict get $counts reports] == 0 || [dict get $counts reports_timed] != [dict get $counts reports] || !$pclk_timed
      || [dict get $counts scan] == 0 || [dict get $counts scan_timed] != [dict get $counts scan]} {
    set failed 1
  }
}
if {$failed || ![llength $argv]} {
  puts "view check: FAILED"
  exit 1
}
