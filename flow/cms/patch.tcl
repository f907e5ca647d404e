# Patch of the swapped top: the last setup, slew and clock-pin misses mended with cells that move
#
# After the threshold-voltage swaps of run cms-14 the top missed setup at SS on two endpoints (-15.6 ps and
# -11.6 ps), both launched by a lead count register (SDFHx1) whose output drives six loads with an 88 ps edge, and
# five pins stayed over the slew limit on long wires whose drivers were already SLVT. Each register that launches a
# failing setup path takes the SDFHx4 of its own flavour. Each buffer and inverter on a path under the setup margin
# then tries stronger sizes (flow/cms/patch_sizing.tcl). A net with a data pin over the slew limit less the margin
# first tries a stronger driver; where none serves alone, each such pin also gets a buffer halfway along its wire,
# which drives it and the loads within 15 um of it. Each register that flow/cms/clock_delays.tcl names gets one delay buffer in
# front of its clock pin, once. The new and resized cells are
# legalised with every other cell locked, and the database is written without fill, for the ECO stage's route
# session (flow/cms/eco.tcl, ECO_STEP route), which routes every wire again inside the kept global-route guides.
#
# An incremental route of the changed nets alone, with every other wire in place, was tried first on run cms-14's
# database and stopped: the detailed router went over the whole die in every iteration and stopped three times on
# DRT-1231 on scan pins that no edit touched (design review F9).
#
# A database with nothing to mend is written as it came, with "cells changed: 0", and the stage's route is skipped.
#
# Settings: PATCH_DB, PATCH_OUT, PATCH_SPEF, PATCH_SDC, PATCH_SETUP_MARGIN_PS, PATCH_SLEW_MARGIN_PS,
# PATCH_THREADS; from the configuration: SLOW_LIB_FILES, DONT_USE_CELLS.

foreach name {PATCH_DB PATCH_OUT PATCH_SPEF PATCH_SDC PATCH_SETUP_MARGIN_PS PATCH_SLEW_MARGIN_PS PATCH_THREADS
              SLOW_LIB_FILES DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(PATCH_SDC)
if {![file readable $::env(PATCH_SPEF)]} { error "PATCH_SPEF $::env(PATCH_SPEF) cannot be read" }
read_spef $::env(PATCH_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(PATCH_THREADS)

proc slacks {when} {
  puts [format "%s: func SS setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
proc xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "[$iterm getName] has no location" }
  return [list $x $y]
}
source $::env(PROJECT_ROOT)/flow/cms/max_slew.tcl
source $::env(PROJECT_ROOT)/flow/cms/patch_sizing.tcl
source $::env(PROJECT_ROOT)/flow/cms/clock_delays.tcl
slacks before

# Registers that launch failing setup paths, found before any edit
# The start points are read from the path ends first, and only then are their pins queried: with a path end at a
# lane's input pin, the lane view's constraint tables made the next path end's query crash (signal 11 in
# sta::Path::vertex) once the loop had read properties of the first path's pins (run lane-12)
set starts {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend starts [get_full_name [get_property $path startpoint]]
}
set registers {}
foreach name [lsort -unique $starts] {
  set start [get_pins -quiet $name]
  if {![llength $start]} continue
  if {[get_property $start direction] ne "output" || [llength [get_property $start clocks]]} {
    puts "setup: a failing path starts at $name, which is not a register's output, left alone"
    continue
  }
  lappend registers [get_full_name [get_cells -of_objects $start]]
}
set registers [lsort -unique $registers]
set changed {}

# Registers to their strongest drive
foreach name $registers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regsub {^SDFHx[123]_} $master {SDFHx4_} twin]} {
    puts "setup: $name ($master) launches a failing path and has no stronger twin"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  lappend changed [sta::sta_to_db_inst $cell]
  puts "setup: $name from $master to $twin"
}

# Buffers and inverters on the paths under the setup margin to stronger sizes
set changed [concat $changed [size_failing_paths $::env(PATCH_SETUP_MARGIN_PS) 3]]

# Clock pins to delay
set changed [concat $changed [delay_clock_pins $clock_delay_registers]]

# Slew targets, read after the sizing, which loads the sized cells' drivers more
set slew_pins {}
set limit [expr {200.0 - $::env(PATCH_SLEW_MARGIN_PS)}]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [max_slew $pin]
  if {$slew eq "" || $slew < $limit || [llength [get_property $pin clocks]]} continue
  lappend slew_pins [get_full_name $pin] $slew
}
# Output ports over the limit less the margin take a stronger driver alone (the swaps take it to SLVT as well)
set slow_ports {}
foreach port [get_ports -quiet * -filter "direction==output"] {
  set slew [max_slew $port]
  if {$slew ne "" && $slew >= $limit} { lappend slow_ports $port $slew }
}

# Drivers of the nets with slow pins to a stronger size, where one serves. The new size keeps 30 ps under the limit,
# since the far pins sit on long wires that the round's route lays again.
set slew_nets {}
foreach {pin_name slew} $slew_pins {
  lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}
set sized_nets [dict create]
foreach {port slew} $slow_ports {
  set net_name [[[$block findBTerm [get_full_name $port]] getNet] getName]
  lassign [size_driver_for_slew $net_name 170.0] driver met
  if {$driver ne ""} { lappend changed $driver }
  if {!$met} {
    puts [format "slew: port %s at %.1f ps has no driver size under the limit, left to the swaps" \
      [get_full_name $port] $slew]
  }
}
foreach net_name [lsort -unique $slew_nets] {
  lassign [size_driver_for_slew $net_name 170.0] driver met
  if {$driver ne ""} { lappend changed $driver }
  if {$met} { dict set sized_nets $net_name 1 }
}

# Buffers halfway along the wires to the slow pins
set index 0
set done [dict create]
foreach {pin_name slew} $slew_pins {
  if {[dict exists $done $pin_name]} continue
  if {[dict exists $sized_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]} continue
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    puts "slew: $pin_name ($slew ps) has no cell driver on its net, left alone"
    continue
  }
  lassign [xy $driver] dx dy
  lassign [xy $load] lx ly
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [xy $iterm] ox oy
    if {abs($ox - $lx) + abs($oy - $ly) < 15000} {
      lappend pins [$iterm getName]
      dict set done [$iterm getName] 1
    }
  }
  set x [expr {($dx + $lx) / 2000.0}]
  set y [expr {($dy + $ly) / 2000.0}]
  set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $pins \
    -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] -buffer_name eco_patch_$index \
    -net_name eco_patch_${index}_net]]
  lappend changed $buffer
  puts [format "slew: %s (%.1f ps) on %s, %d loads on %s at (%.1f, %.1f), driver at (%.1f, %.1f)" $pin_name $slew \
    [$net getName] [llength $pins] [$buffer getName] $x $y [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
  incr index
}
set changed [lsort -unique $changed]
puts "cells changed: [llength $changed]"
if {![llength $changed]} {
  write_db $::env(PATCH_OUT)
  exit
}

# Legalise the changed cells alone, with the fill taken out (the route session fills again)
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

write_db $::env(PATCH_OUT)
