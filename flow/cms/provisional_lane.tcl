# Placeholder lane abstract at the planned outline, used until the lane's own views exist
yosys -import

set root [file normalize [file dirname [info script]]/../..]
set output $::env(LANE_LEF)

# Lane ports from the header of its RTL alone, so that the units inside need not exist yet
set source [open $root/rtl/lucca_lane.sv]
set text [read $source]
close $source
set header_end [string first "\n);" $text]
if {$header_end < 0} { error "no port list in rtl/lucca_lane.sv" }
set header [file join [file dirname $output] lucca_lane_ports.sv]
set stub [open $header w]
puts $stub "[string range $text 0 [expr {$header_end + 3}]]\nendmodule"
close $stub
yosys read_slang $root/rtl/lucca_pkg.sv $header --top lucca_lane
set listing [tee -q -s result.string portlist lucca_lane]

set outer {}
set inner {}
foreach line [split $listing "\n"] {
  if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} [string trim $line] -> direction msb lsb name]} continue
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    set pin [expr {$msb == 0 && $lsb == 0 ? $name : "$name\[$bit\]"}]
    if {[regexp {^(key_|rpt_|port_rst_n$|pclk$|qclk$)} $name]} {
      lappend outer [list $pin $direction]
    } else {
      lappend inner [list $pin $direction]
    }
  }
}

# Outline on the row and site grid: 156 rows of 0.27 um by 2112 sites of 0.054 um
set width 114.048
set height 42.12
set track 0.048
set pin_depth 0.384

# Parser pins spread along the outer (north) edge, core-side pins centred on the inner (south) edge
proc pin_rects {pins pitch y0 y1 width} {
  global track
  set span [expr {([llength $pins] - 1) * $pitch}]
  set first [expr {round(($width - $span) / 2.0 / $track) * $track + 0.012}]
  set rects {}
  set index 0
  foreach pin $pins {
    set x [expr {$first + $index * $pitch}]
    lappend rects [list {*}$pin [format "%.3f %.3f %.3f %.3f" [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] $y1]]
    incr index
  }
  return $rects
}

set rects [concat \
  [pin_rects $outer 0.288 [expr {$height - $pin_depth}] $height $width] \
  [pin_rects $inner 0.192 0.0 $pin_depth $width]]

set lef [open $output w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO lucca_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN lucca_lane 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

foreach entry $rects {
  lassign $entry pin direction box
  set use [expr {[regexp {^(pclk|qclk|core_clk)$} $pin] ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER M5 ;\n        RECT $box ;\n    END\n  END $pin"
}

# Supply straps on M6 across the full width, VDD and VSS alternating every 2.7 um
foreach {net use offset} {VDD POWER 1.35 VSS GROUND 2.7} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.3 < $height} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" [expr {$y - 0.144}] $width [expr {$y + 0.144}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
puts $lef "  END\nEND lucca_lane\n\nEND LIBRARY"
close $lef
puts "wrote $output: [llength $outer] outer and [llength $inner] inner pins"
