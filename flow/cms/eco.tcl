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
#           then hold, by delay buffers at the endpoints below zero, in every session
#   route   global and detailed routing of every signal net, fill. Every net whose global-route guides from the
#           routed database still cover all its pins keeps them, so that the detailed route follows the corridors
#           that the repair sessions were timed on; only nets that the repairs made or moved take the new guides.
#
# Settings from flow/cms.mk: ECO_DB, ECO_OUT, ECO_STEP, ECO_MODE, ECO_CORNER, ECO_SDC, ECO_CLOCK_SLEW_PS (clock pin
# slew above which a leaf net is split), ECO_MAX_FANOUT (the constraints' fanout limit), ECO_STRETCH_UM (longest
# stretch from a driver to its keep-out bridge without a repeater), ECO_SETUP_MARGIN_PS, ECO_HOLD_MARGIN_PS,
# ECO_THREADS; from the configuration: SLOW_LIB_FILES, FAST_LIB_FILES, DONT_USE_CELLS, RCX_RULES, FILL_CELLS,
# PLATFORM_DIR.

foreach name {ECO_DB ECO_OUT ECO_STEP ECO_THREADS DONT_USE_CELLS RCX_RULES FILL_CELLS PLATFORM_DIR SLOW_LIB_FILES
              FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
source $::env(FLOW_HOME)/scripts/util.tcl
set_thread_count $::env(ECO_THREADS)

# Route session
if {$::env(ECO_STEP) eq "route"} {
  # A whole new global route moved the wires of nets that no repair had touched, and each round's route brought
  # back misses that its repair sessions had mended on the old wires (run cms-11: setup at SS +17.1 ps after the
  # second round's repairs, -97.8 ps on the first route before them; 95 slew pins again). Guides are kept where
  # they still serve, and every wire is routed again inside them.
  proc guide_records {net} {
    set records {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend records [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $records
  }
  proc set_guides {net records} {
    $net clearGuides
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  # Every pin's box meets one of the guides (a pin may straddle the edge of its guide's routing cell)
  proc guides_cover_pins {net records} {
    if {![llength $records]} { return 0 }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set inside 0
      foreach record $records {
        lassign $record layer via x0 y0 x1 y1
        if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
          set inside 1
          break
        }
      }
      if {!$inside} { return 0 }
    }
    return 1
  }

  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
  set removed 0
  set kept [dict create]
  set fresh 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set records [guide_records $net]
    if {[guides_cover_pins $net $records]} {
      dict set kept [$net getName] $records
    } else {
      incr fresh
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    $net clearGuides
  }
  puts "wires removed: $removed; nets whose guides cover their pins: [dict size $kept]; nets to route afresh: $fresh"
  if {[dict size $kept] == 0} { error "the routed database holds no global-route guides" }

  # Global routing and antennas as in the flow's own stage, then the kept guides back
  source $::env(PLATFORM_DIR)/fastroute.tcl
  pin_access
  global_route -congestion_report_file [file rootname $::env(ECO_OUT)].congestion.rpt -congestion_iterations 30 \
    -verbose
  repair_antennas -iterations 5 -ratio_margin 30
  set restored 0
  set reverted 0
  set gone 0
  dict for {name records} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    set new [guide_records $net]
    set_guides $net $records
    if {[guides_cover_pins $net $records]} {
      incr restored
    } else {
      # An antenna diode joined the net outside its old guides
      set_guides $net $new
      incr reverted
    }
  }
  puts "guides kept: $restored; new guides after antenna repair: $reverted; nets gone: $gone"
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
foreach name {ECO_MODE ECO_CORNER ECO_SDC ECO_CLOCK_SLEW_PS ECO_MAX_FANOUT ECO_STRETCH_UM ECO_SETUP_MARGIN_PS
              ECO_HOLD_MARGIN_PS} {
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
# A repair session leaves every net that its trials touched without a wire: after the first session of round 1 in run
# cms-12, 21,305 of 56,505 signal nets had none (10 in the routed database), so the later sessions timed them as if
# they had no load, saw no slew on nets that go round the keep-out (477 ps at sign-off on a net of 222 um) and bridged
# none of them. Later sessions of a round therefore read the extraction of the round's routed database (ECO_SPEF),
# written by its first session, which holds every net as routed; a net that repair has since split or resized keeps
# its routed wire there.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  if {![file readable $::env(ECO_SPEF)]} { error "ECO_SPEF $::env(ECO_SPEF) cannot be read" }
  read_spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUT)].in.spef
  write_spef $spef
  read_spef $spef
}

# Nets with more loads than the constraints' fanout limit. sta::max_fanout_violation_count stops OpenROAD with a
# segmentation fault on the routed top (sta::CheckFanouts::check), so the loads are counted here.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $::env(ECO_MAX_FANOUT)} { incr count }
  }
  return $count
}

proc slacks {when} {
  puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew violations, %d fanout violations, %d cells" \
    $when $::env(ECO_MODE) $::env(ECO_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::max_slew_violation_count] \
    [fanout_violations] [llength [[ord::get_db_block] getInsts]]]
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

# Clock nets over the fanout limit: the tree's leaf buffers can end with more registers than the constraints' fanout
# limit of 24 allows (run cms-10: 26 and 25 on two leaves). The buffer gets a twin of its own master on the same input
# net, at the centre of the half of its loads that lies farther along the wider axis, and the twin drives that half,
# so that no register gains a stage.
proc twin_clock_buffers {limit} {
  set twinned 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set points {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $index $points]
    lassign [$driver getAvgXY] ok dx dy
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    # The half whose centre is farther from the driver moves to the twin
    set moved {}
    set far -1.0
    foreach part [list $low $high] {
      set sx 0.0
      set sy 0.0
      foreach point $part {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set cx [expr {$sx / [llength $part]}]
      set cy [expr {$sy / [llength $part]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far} {
        set far $distance
        set moved $part
        set centre [list $cx $cy]
      }
    }
    set twin [odb::dbInst_create $block $master eco_clktwin_$twinned]
    set twin_net [odb::dbNet_create $block eco_clktwin_${twinned}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach point $moved {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $twin setPlacementStatus PLACED
    puts [format "clock net %s: %d loads over %d, %d moved to twin %s of %s" [$net getName] [llength $loads] $limit \
      [llength $moved] [$twin getName] [$inst getName]]
    incr twinned
  }
  puts "clock buffers twinned: $twinned"
}

source $::env(PROJECT_ROOT)/flow/cms/keepout_bridges.tcl

# Fill cells go before the edits, and back after routing
remove_fillers

# Setup is repaired by sizing, Vt swap and pin swap alone, which keep every net and its extracted wire. A net that
# a buffer makes has no wire until routing and looks fast here: in the first round the slew buffers of repair_design,
# run ahead of setup repair, hid 33 setup misses of up to -106 ps that the new route showed.
if {$::env(ECO_MODE) eq "func" && $corner eq "SS"} {
  split_clock_leaves $::env(ECO_CLOCK_SLEW_PS)
  bridge_keepout 180 $::env(ECO_STRETCH_UM)
  twin_clock_buffers $::env(ECO_MAX_FANOUT)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
  # Each new route moves wires, so slew and capacitance keep a margin (run cms-09: 27 pins over 200 ps at SS after
  # the third round, where this session had repaired all it saw)
  repair_design -slew_margin 15 -cap_margin 10 -verbose
}
# Hold is mended by delay buffers in front of each endpoint below zero, as many as its miss and the margin need at
# the last stage's delay, in up to three rounds. The resizer's hold repair cycled on a few endpoints without gain: in
# run cms-19's first session its worst slack stood at -31.9 ps on a bloom group's scan input from its 30th pass, and
# its TNS at -313.7 ps from about its 170th, while it went on past its 800th pass adding and taking back buffers, as
# run cms-17's first session did before it was stopped; neither a bound on its iterations nor one on its passes
# stopped it. That scan input shares its launching register's 18 fF net with a far load (102 ps of slew at FF).
# Endpoints between zero and the margin are left to the swap stage's hold sessions. Returns the number of buffers.
proc mend_hold_endpoints {margin_ps} {
  set cell BUFx2_ASAP7_75t_R
  set stage_ps 12.0
  set mends 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
    puts "hold mend round $round: [llength $paths] endpoints below zero"
    if {![llength $paths]} break
    set gained 0.0
    set stages 0
    # Paths are read before any edit, since an edit leaves the path objects stale (a segmentation fault in run
    # cms-19's first try)
    set misses [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]
    foreach miss $misses {
      lassign $miss name slack
      if {[llength [get_ports -quiet $name]]} {
        puts "hold mend: $name is a port, left as it is"
        continue
      }
      set pin [get_pins $name]
      set count [expr {max(1, int(ceil(($margin_ps - $slack) / $stage_ps)))}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -load_pins [list $name] -buffer_cell $cell -location $location \
          -buffer_name eco_hold_$mends -net_name eco_hold_${mends}_net
        incr mends
      }
      set after [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      puts [format "hold mend: %s %.1f ps, %d x %s, %.1f ps" $name $slack $count $cell $after]
      set gained [expr {$gained + $after - $slack}]
      incr stages $count
    }
    if {$stages > 0 && $gained / $stages > 3.0} { set stage_ps [expr {$gained / $stages}] }
  }
  return $mends
}
# Margins are in the kit's time unit, ps
puts "hold mend buffers: [mend_hold_endpoints $::env(ECO_HOLD_MARGIN_PS)]"
detailed_placement
check_placement -verbose
slacks after
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}
write_db $::env(ECO_OUT)
