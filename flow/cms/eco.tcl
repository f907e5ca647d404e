# ECO on the routed top
#
# The hold stage pads data paths at FF without seeing setup at SS, and routing then stretches long wires and clock
# leaves past what the placement estimates showed (run cms-08: setup -106.1 ps at SS, clock pin slew 155 ps at TT,
# 135 data pins over 200 ps). Each repair session loads one corner and one mode, as sign-off times them, on the
# extracted routed wires. The route session then routes the whole top again from the new placement.
#
# Two other ways were tried on the cms-08 database and stopped. An incremental detailed route of the changed nets
# alone, with the routed wires of every other net in place, took every net's guide and reported 686,331 violations at
# 40% of its first pass, where the flow's own route had 2,916. A repair session with SS and FF loaded together showed
# hold at -218.7 ps at FF, where sign-off finds -4.8 ps, so its hold repair would have chased misses that no
# sign-off corner has.
#
# Steps (ECO_STEP):
#   repair  in one mode and corner: in func at SS, split clock leaf nets whose far registers see too slow an edge,
#           bridge nets that run round the keep-out, repair setup by sizing and Vt swap, then slew and capacitance;
#           then hold in every session
#   route   global and detailed routing of every signal net, fill
#
# Settings from flow/cms.mk: ECO_DB, ECO_OUT, ECO_STEP, ECO_MODE, ECO_CORNER, ECO_SDC, ECO_CLOCK_SLEW_PS (clock pin
# slew above which a leaf net is split), ECO_SETUP_MARGIN_PS, ECO_HOLD_MARGIN_PS, ECO_THREADS; from the
# configuration: SLOW_LIB_FILES, FAST_LIB_FILES, DONT_USE_CELLS, RCX_RULES, FILL_CELLS, PLATFORM_DIR.

foreach name {ECO_DB ECO_OUT ECO_STEP ECO_THREADS DONT_USE_CELLS RCX_RULES FILL_CELLS PLATFORM_DIR SLOW_LIB_FILES
              FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
source $::env(FLOW_HOME)/scripts/util.tcl
set_thread_count $::env(ECO_THREADS)

# Route session
if {$::env(ECO_STEP) eq "route"} {
  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    $net clearGuides
  }
  puts "wires removed: $removed"

  # Global routing and antennas as in the flow's own stage
  source $::env(PLATFORM_DIR)/fastroute.tcl
  pin_access
  global_route -congestion_report_file [file rootname $::env(ECO_OUT)].congestion.rpt -congestion_iterations 30 \
    -verbose
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement

  detailed_route -output_drc [file rootname $::env(ECO_OUT)].drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc [file rootname $::env(ECO_OUT)].drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1
  }
  check_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(ECO_OUT)
  exit
}

# Repair session: one corner and one mode
foreach name {ECO_MODE ECO_CORNER ECO_SDC ECO_CLOCK_SLEW_PS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {$::env(ECO_STEP) ne "repair"} { error "ECO_STEP $::env(ECO_STEP) is neither repair nor route" }
set corner $::env(ECO_CORNER)
foreach library [dict get [dict create FF $::env(FAST_LIB_FILES) SS $::env(SLOW_LIB_FILES)] $corner] {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
read_sdc $::env(ECO_SDC)
# In scan the clock gates' test enable (scan_en) is held at 1, and OpenSTA then passes no edge through the ICG, so
# the registers behind the gates would go untimed here while sign-off times them (194 hold misses in scan at FF, run
# cms-08). scan_en is left free instead, which times the shift and the capture paths together.
if {$::env(ECO_MODE) eq "scan"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics: the routed wires, extracted with the platform's rules. The cut layers take the platform's via
# resistances (setRC.tcl, in kilo-ohms). Placement estimates read first and the extraction over them stop repair on an
# inconsistent state (EST-0104), so the nets that repair changes are timed without their wires until routing.
foreach {layer kohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03
                       V8 6.30E-03} {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUT)].in.spef
write_spef $spef
read_spef $spef

proc slacks {when} {
  puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew violations, %d cells" \
    $when $::env(ECO_MODE) $::env(ECO_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::max_slew_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
}
slacks before
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}

# Worst slew at an instance pin, in ps
proc pin_slew_ps {iterm} {
  expr {[sta::time_ui_sta [get_property [get_pins [$iterm getName]] slew_max]] * 1e12}
}

# Clock leaf nets: a leaf buffer's registers far from it see a slow edge on the resistive lower layers (run cms-08:
# a BUFx12 at 33 um from its nine registers, 155 ps at TT). A buffer of the tree's own kind is put at the far
# registers' centre, and drives them.
proc split_clock_leaves {limit_ps} {
  set split 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      lappend loads $iterm
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [pin_slew_ps $iterm])}]
    }
    if {$worst <= $limit_ps} continue
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > 15000} {
        lappend far [$iterm getName]
        incr sx $x
        incr sy $y
      }
    }
    if {[llength $far] == 0} continue
    set cx [expr {$sx / [llength $far] / 1000.0}]
    set cy [expr {$sy / [llength $far] / 1000.0}]
    # insert_buffer appends a number to both names, so the buffer is taken from what it returns
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $far \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list $cx $cy] -buffer_name eco_clkleaf_$split \
      -net_name eco_clkleaf_${split}_net]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "clock leaf %s: %.1f ps at SS, %d of %d registers moved to %s at (%.1f, %.1f)" [$net getName] \
      $worst [llength $far] [llength $loads] [$buffer getName] $cx $cy]
    incr split
  }
  puts "clock leaf nets split: $split"
}

# Nets around the keep-out: the placer puts some drivers and loads on either side of the PLL keep-out at its own
# height, and repair_design buffers them for the straight distance through it, while the router goes round over the
# top (run cms-09, first round: 76 pins over 200 ps at SS, worst 618 ps on a net from x 387 to x 256 at y 32 um). Such
# a net whose far loads see more than the limit gets a buffer at each top corner of the keep-out, so that the wire
# runs driver, near corner, far corner, loads.
proc bridge_keepout {limit_ps} {
  set block [ord::get_db_block]
  set keepout ""
  set largest 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $largest} {
      set largest $area
      set keepout $box
    }
  }
  if {$keepout eq ""} { error "no placement blockage for the keep-out" }
  set west [$keepout xMin]
  set east [$keepout xMax]
  set top [$keepout yMax]
  set reach [expr {$top + 20000}]
  set bridged 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    if {$dy > $reach || ($dx > $west && $dx < $east)} continue
    set far {}
    set worst 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {$y > $reach} continue
      if {($dx <= $west && $x >= $east) || ($dx >= $east && $x <= $west)} {
        lappend far [$iterm getName]
        set worst [expr {max($worst, [pin_slew_ps $iterm])}]
      }
    }
    if {[llength $far] == 0 || $worst <= $limit_ps} continue
    set y [expr {($top + 3000) / 1000.0}]
    if {$dx <= $west} {
      set near_x [expr {($west - 2000) / 1000.0}]
      set far_x [expr {($east + 2000) / 1000.0}]
    } else {
      set near_x [expr {($east + 2000) / 1000.0}]
      set far_x [expr {($west - 2000) / 1000.0}]
    }
    set far_buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $far \
      -buffer_cell BUFx4_ASAP7_75t_R -location [list $far_x $y] -buffer_name eco_keepout_far_$bridged \
      -net_name eco_keepout_far_${bridged}_net]]
    set near_buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] \
      -load_pins [list [[$far_buffer findITerm A] getName]] -buffer_cell BUFx6f_ASAP7_75t_R \
      -location [list $near_x $y] -buffer_name eco_keepout_near_$bridged -net_name eco_keepout_near_${bridged}_net]]
    puts [format "keep-out net %s: %.1f ps at %d far loads, bridged by %s and %s" [$net getName] $worst [llength $far] \
      [$near_buffer getName] [$far_buffer getName]]
    incr bridged
  }
  puts "keep-out nets bridged: $bridged"
}

# Fill cells go before the edits, and back after routing
remove_fillers

# Setup is repaired by sizing, Vt swap and pin swap alone, which keep every net and its extracted wire. A net that
# a buffer makes has no wire until routing and looks fast here: in the first round the slew buffers of repair_design,
# run ahead of setup repair, hid 33 setup misses of up to -106 ps that the new route showed.
if {$::env(ECO_MODE) eq "func" && $corner eq "SS"} {
  split_clock_leaves $::env(ECO_CLOCK_SLEW_PS)
  bridge_keepout 180
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
  repair_design -verbose
}
# Margins are in the kit's time unit, ps
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
detailed_placement
check_placement -verbose
slacks after
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}
write_db $::env(ECO_OUT)
