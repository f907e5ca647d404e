# Shared by the probes, sourced at the top level with probe_corner set to FF or SS: that corner's views alone, the
# database PROBE_DB, the platform's layer RC and the functional constraints with sign-off's mode and corner settings.
# It also defines clock_path_drivers.
set probe_libraries [dict get {FF FAST_LIB_FILES SS SLOW_LIB_FILES} $probe_corner]
foreach library $::env($probe_libraries) { read_liberty $library }
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $probe_corner
set ::env(SIGNOFF_ROLE) [dict get {FF fast SS slow} $probe_corner]
read_sdc $::env(PROJECT_ROOT)/constraints/lucca_cms.func.sdc

# clock_path_drivers: the output pins that drive ITERM's net and, from there up the clock path through each driver's
# A or CLK input, at most LIMIT of them, nearest first; the walk ends at a net without a driver or a driver without
# a connected A or CLK input, which is the last in the list.
proc clock_path_drivers {iterm limit} {
  set drivers {}
  set net [$iterm getNet]
  while {[llength $drivers] < $limit} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}
