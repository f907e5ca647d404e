# Threshold flavour count of a database's logic cells; fails when SLVT takes more than the allowed share.
# Taps, fillers and decaps are left out.
#
# VT_REPORT_DB: the database to count
# SLVT_MAX_PCT: the largest allowed SLVT share of the counted cells (default 35)

set slvt_max [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35}]
read_db $::env(VT_REPORT_DB)

set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName]  -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
if {$total == 0} {
  utl::error FLW 931 "vt report: no ASAP7 cells in $::env(VT_REPORT_DB)"
}

puts [format "%-6s %8s %7s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "%-6s %8d %6.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-6s %8d" total $total]

set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $slvt_max} {
  utl::error FLW 932 [format "vt report: SLVT is %.1f%% of cells, above %s%%" $slvt_pct $slvt_max]
}
