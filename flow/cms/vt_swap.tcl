# Threshold-voltage swaps on the routed top
#
# Each ECO round's setup session ended near -35 ps at SS and the next route read -117 to -120 ps again, on paths that
# cross the keep-out, since the nets that a session makes or moves have no wire until that route (run cms-13). The
# LVT, RVT and SLVT flavours of an ASAP7 cell share one layout but for the threshold implant, so a swap keeps every
# pin and wire where the route put them, and the extraction of the routed database stays the one that the swaps are
# timed on. This stage swaps cells on the failing setup paths and the drivers of the pins over the slew limit to
# SLVT at SS, and then, at FF in each mode, takes back the swaps on any path that then misses hold and slows to RVT the
# cells of a path that missed hold before.
#
# Steps (SWAP_STEP), each a session of one corner and one mode:
#   extract  extract the routed database's wires with the platform's rules into SWAP_SPEF
#   setup    at SS: swap cells on every path with less than SWAP_SETUP_MARGIN_PS of setup slack, and the driver of
#            every pin within SWAP_SLEW_MARGIN_PS of the slew limit, to their SLVT twin; list the swaps in SWAP_LIST
#   hold     at FF: take back each listed swap on a path with less than SWAP_HOLD_MARGIN_PS of hold slack, then move
#            the data cells of each path that still misses hold, and that no swap of this stage is on, to their RVT twin
#   report   the session's slacks, unchanged
#
# Settings: SWAP_STEP, SWAP_DB, SWAP_OUT, SWAP_SPEF, SWAP_MODE, SWAP_CORNER, SWAP_SDC, SWAP_LIST, SWAP_SETUP_MARGIN_PS,
# SWAP_HOLD_MARGIN_PS, SWAP_SLEW_MARGIN_PS; from the configuration: SLOW_LIB_FILES, FAST_LIB_FILES, RCX_RULES.

foreach name {SWAP_STEP SWAP_DB SWAP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

if {$::env(SWAP_STEP) eq "extract"} {
  read_db $::env(SWAP_DB)
  foreach {layer kohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03
                         V8 6.30E-03} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SWAP_SPEF)
  exit
}

foreach name {SWAP_OUT SWAP_MODE SWAP_CORNER SWAP_SDC SWAP_LIST SWAP_SETUP_MARGIN_PS SWAP_HOLD_MARGIN_PS SWAP_SLEW_MARGIN_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set step $::env(SWAP_STEP)
if {$step ni {setup hold report}} { error "SWAP_STEP $step is none of extract, setup, hold and report" }
set corner $::env(SWAP_CORNER)
foreach library [dict get [dict create FF $::env(FAST_LIB_FILES) SS $::env(SLOW_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SWAP_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
read_sdc $::env(SWAP_SDC)
if {![file readable $::env(SWAP_SPEF)]} { error "SWAP_SPEF $::env(SWAP_SPEF) cannot be read" }
read_spef $::env(SWAP_SPEF)

# Times are in the kit's unit, ps
proc slacks {when} {
  puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew violations" $when \
    $::env(SWAP_MODE) $::env(SWAP_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::max_slew_violation_count]]
}

# Swaps so far: instance, master before, master after
set swaps [dict create]
if {[file readable $::env(SWAP_LIST)]} {
  set channel [open $::env(SWAP_LIST)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "$::env(SWAP_LIST): cannot read '$line'" }
    dict set swaps [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
}
proc write_swaps {} {
  set channel [open $::env(SWAP_LIST) w]
  dict for {name masters} $::swaps { puts $channel [concat $name $masters] }
  close $channel
}

# The twin of a standard cell in another flavour (SL or R), or nothing when the cell has that flavour already. Clock
# gates and lockup latches keep their flavour, and so does every cell that drives a clock (clock_network_pin below),
# so that the tree's balance stays the one that the clock checks passed on.
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem own] || $own eq $flavour} { return "" }
  if {[regexp {^(ICG|DHL|DLL)} $master]} { return "" }
  set twin $stem$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}
proc swap_to {inst_name master} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
}
# Swap a cell that the list does not hold yet to its twin in FLAVOUR and list it; 1 when it was swapped
proc swap_listed {cell flavour} {
  set name [get_full_name $cell]
  if {[dict exists $::swaps $name]} { return 0 }
  set master [get_property $cell ref_name]
  set other [twin $master $flavour]
  if {$other eq ""} { return 0 }
  swap_to $name $other
  dict set ::swaps $name [list $master $other]
  return 1
}
# A pin that carries a clock: the tree's buffers and the forwarded clocks' drivers
proc clock_network_pin {pin} {
  expr {[llength [get_property $pin clocks]] > 0}
}

source $::env(PROJECT_ROOT)/flow/cms/max_slew.tcl
slacks before

if {$step eq "setup"} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    set changed 0
    # Setup: every cell on each failing path. The paths' pins are read before any swap, since a swap makes the
    # paths that the search found invalid.
    set pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 8 \
                    -slack_max $::env(SWAP_SETUP_MARGIN_PS)] {
      foreach pin [[$path path] pins] {
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    foreach pin_name [lsort -unique $pins] {
      set pin [get_pins $pin_name]
      if {[clock_network_pin $pin]} continue
      incr changed [swap_listed [get_cells -of_objects $pin] SL]
    }
    # Slew: the driver of each pin and output port near the limit (scan_out[7] had 207.1 ps at SS in run cms-13)
    set limit [expr {200.0 - $::env(SWAP_SLEW_MARGIN_PS)}]
    set loads {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] eq "input"} { lappend loads $pin pin }
    }
    foreach port [get_ports -quiet * -filter "direction==output"] { lappend loads $port port }
    foreach {pin kind} $loads {
      set slew [max_slew $pin]
      if {$slew eq "" || $slew < $limit} continue
      if {$kind eq "port"} {
        # The port's net from the database, since a pattern with the port's brackets matches no net
        set drivers {}
        foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { lappend drivers [get_pins [$iterm getName]] }
        }
      } else {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
      }
      foreach driver $drivers {
        if {[clock_network_pin $driver]} continue
        incr changed [swap_listed [get_cells -of_objects $driver] SL]
      }
    }
    slacks "pass $pass, $changed swapped"
    if {!$changed} break
  }
} elseif {$step eq "hold"} {
  set taken 0
  set unmended 0
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 8 \
                  -slack_max $::env(SWAP_HOLD_MARGIN_PS)] {
    lappend paths [lmap pin [[$path path] pins] {get_full_name $pin}]
  }
  foreach path $paths {
    set found 0
    foreach pin_name $path {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $swaps $name]} continue
      lassign [dict get $swaps $name] before after
      if {$before eq $after} continue
      swap_to $name $before
      # Held at its first flavour: a later setup pass leaves it
      dict set swaps $name [list $before $before]
      incr taken
      set found 1
    }
    if {!$found} { incr unmended }
  }
  puts "swaps taken back for hold: $taken; hold paths under the margin with no swap on them: $unmended"

  # A path that misses hold with no swap of this stage on it takes the RVT twin of each of its data cells, the
  # launching register included, where it has one: RVT is the slowest flavour, and the setup step that follows at SS
  # shows what that costs. The path that missed by 2.7 ps at FF in run cms-13, a shift path through one hold buffer,
  # is one of these.
  set slowed 0
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 8 -slack_max 0] {
    lappend paths [lmap pin [[$path path] pins] {get_full_name $pin}]
  }
  foreach path $paths {
    foreach pin_name $path {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output" || [clock_network_pin $pin]} continue
      incr slowed [swap_listed [get_cells -of_objects $pin] R]
    }
  }
  puts "cells slowed to RVT for hold: $slowed"
}

if {$step ne "report"} { write_swaps }
slacks after
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_check_types -max_slew -violators -digits 1
foreach {kind delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    puts [format "%s miss %.1f ps at %s" $kind [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
set swapped 0
set slowed 0
dict for {name masters} $swaps {
  if {[string match *_SL [lindex $masters 1]] && [lindex $masters 0] ne [lindex $masters 1]} { incr swapped }
  if {[string match *_R [lindex $masters 1]] && [lindex $masters 0] ne [lindex $masters 1]} { incr slowed }
}
puts "cells on their SLVT twin: $swapped; on their RVT twin: $slowed; listed: [dict size $swaps]"
if {$step ne "report"} { write_db $::env(SWAP_OUT) }
