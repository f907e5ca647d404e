# Drive strength for the patch stage (flow/cms/patch.tcl): setup on failing paths, slew at a net's far pins, and
# delay on named clock pins. Sizing keeps every net and its routed wire, so the extraction still holds for its trials.
#
# size_failing_paths: setup on the buffers and inverters of failing paths.
# After run cms-22's first patch round the top still missed setup at SS on two paths into lane 4 (-7.3 ps from
# u_rotation.rot_lead[0], -2.0 ps from u_lane_answers.bl_rsp_old[19]), both launched by an SDFHx4 already. Each runs
# round the PLL keep-out through the bridges and then through three or four BUFx3 repeaters from placement, whose
# 12 to 16 fF loads gave edges of 40 to 74 ps at the lane's pin, where the lane's view asks more setup time for a slower
# edge.
#
# For each endpoint under the margin, worst first, each buffer or inverter on its worst path tries up to
# max_steps stronger sizes of its own kind and threshold voltage, and keeps the one that gives the endpoint the most
# slack, as long as neither the design's worst setup slack nor its total negative slack gets worse. A size that gains
# under 0.5 ps is not taken. Returns the resized instances (odb).

set ::patch_ladders [dict create \
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} \
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]

proc size_failing_paths {margin_ps max_steps} {
  set ladders $::patch_ladders
  # Endpoints are read before any edit, since an edit leaves path objects stale
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "path sizing: [llength $endpoints] endpoints under $margin_ps ps"
  set resized {}
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports $endpoint] }
    set path [lindex [find_timing_paths -to $target -path_delay max] 0]
    set start_slack [get_property $path slack]
    if {$start_slack >= $margin_ps} continue
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      # A port on the path (an output port as endpoint) has no cell
      if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} continue
      if {[regexp {^(BUF|INV)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name]]} {
        lappend insts [get_full_name $cell]
      }
    }
    foreach name $insts {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      regexp {^(BUF|INV)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour
      set ladder [dict get $ladders $kind]
      set at [lsearch -exact $ladder $kind$size]
      if {$at < 0} continue
      set best $master
      set best_slack [get_property [lindex [find_timing_paths -to $target -path_delay max] 0] slack]
      set wns [sta::worst_slack -max]
      set tns [sta::total_negative_slack -max]
      foreach step [lrange $ladder [expr {$at + 1}] [expr {$at + $max_steps}]] {
        set candidate [lindex [get_lib_cells -quiet */${step}_$flavour] 0]
        if {$candidate eq ""} continue
        replace_cell $cell $candidate
        set slack [get_property [lindex [find_timing_paths -to $target -path_delay max] 0] slack]
        if {$slack > $best_slack + 0.5 && [sta::worst_slack -max] >= $wns - 0.01 &&
            [sta::total_negative_slack -max] >= $tns - 0.01} {
          set best ${step}_$flavour
          set best_slack $slack
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if {$best ne $master} {
        lappend resized [sta::sta_to_db_inst $cell]
        puts [format "path sizing: %s from %s to %s, %s at %.1f ps" $name $master $best $endpoint $best_slack]
      }
    }
    set end_slack [get_property [lindex [find_timing_paths -to $target -path_delay max] 0] slack]
    puts [format "path sizing: %s from %.1f to %.1f ps" $endpoint $start_slack $end_slack]
  }
  return [lsort -unique $resized]
}

# size_driver_for_slew: the far pins of a net over the slew limit less the margin, where the net's driver is a buffer
# or an inverter. In run cms-22 the request sample gates' test enable (net36342) ran 55 to 65 um from its BUFx4
# driver, which also drives eighteen scan enables beside it, to five gates at up to 341.8 ps. The first patch round
# gave each far gate a buffer halfway along the wire, and their inputs still saw up to 219.8 ps after the round's
# route, since the driver kept the same long wire; on that route a BUFx10 driver brought every pin under 162.4 ps in a
# trial. The driver takes the weakest size of its kind and threshold voltage that puts every input pin of the net
# under the limit; where none does, the size that gives the slowest pin the least slew, if that is at least 10% less
# than now, and the slow pins then get their buffers as well. A size that makes the design's worst setup slack worse
# is not taken. Returns a list of the driver (odb, or "" where it keeps its size) and whether every pin is now under
# the limit. An output port's net is sized the same way (run cms-23: scan_out[7] at 203.3 ps at SS, 114 um from its
# BUFx3 port buffer).
proc size_driver_for_slew {net_name limit_ps} {
  set net [get_nets $net_name]
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { set driver [get_cells -of_objects $pin] }
  }
  if {$driver eq ""} { return [list "" 0] }
  set master [get_property $driver ref_name]
  if {![regexp {^(BUF|INV)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} { return [list "" 0] }
  set ladder [dict get $::patch_ladders $kind]
  set at [lsearch -exact $ladder $kind$size]
  if {$at < 0} { return [list "" 0] }
  set wns [sta::worst_slack -max]
  set start [slowest_input $net]
  set best $master
  set best_slew $start
  foreach step [lrange $ladder [expr {$at + 1}] end] {
    set candidate [lindex [get_lib_cells -quiet */${step}_$flavour] 0]
    if {$candidate eq ""} continue
    replace_cell $driver $candidate
    set worst [slowest_input $net]
    if {[sta::worst_slack -max] < $wns - 0.01} continue
    if {$worst < $limit_ps} {
      puts [format "slew: driver %s of %s from %s to %s, slowest pin from %.1f to %.1f ps" [get_full_name $driver] \
        $net_name $master ${step}_$flavour $start $worst]
      return [list [sta::sta_to_db_inst $driver] 1]
    }
    if {$worst < $best_slew} {
      set best ${step}_$flavour
      set best_slew $worst
    }
  }
  replace_cell $driver [lindex [get_lib_cells */$best] 0]
  if {$best ne $master && $best_slew < 0.9 * $start} {
    puts [format "slew: driver %s of %s from %s to %s, slowest pin from %.1f to %.1f ps, and buffers too" \
      [get_full_name $driver] $net_name $master $best $start $best_slew]
    return [list [sta::sta_to_db_inst $driver] 0]
  }
  replace_cell $driver [lindex [get_lib_cells */$master] 0]
  return [list "" 0]
}
# The slowest edge at a load of the net: a cell's input pin or an output port
proc slowest_input {net} {
  set worst 0.0
  set loads [get_ports -quiet -of_objects $net -filter "direction==output"]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  foreach load $loads {
    set slew [max_slew $load]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# delay_clock_pins: one BUFx2 of the tree's threshold voltage in front of each named register's clock pin, beside
# it, unless a buffer of this stage already drives that pin. Returns the new buffers (odb).
proc delay_clock_pins {registers} {
  set added {}
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin]} { error "clock delay: $name/CLK is not in the design" }
    set net [get_nets -of_objects $pin]
    set driven 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && [string match eco_clock_delay_* [get_full_name $other]]} {
        set driven 1
      }
    }
    if {$driven} {
      puts "clock delay: $name/CLK has its delay buffer already"
      continue
    }
    set before [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index [llength $added]
    set buffer [insert_buffer -net [get_full_name $net] -load_pins [list $name/CLK] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_clock_delay_$index \
      -net_name eco_clock_delay_${index}_net]
    lappend added [sta::sta_to_db_inst $buffer]
    set after [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts [format "clock delay: %s/CLK from %.1f to %.1f ps (mean of early and late arrival)" $name $before $after]
  }
  return $added
}
