# One M6 to M7 via on a VDD strap of a lane database copy, a via that the lane's grid must never have
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set via [[ord::get_db_tech] findVia VIA67]
set net [$block findNet VDD]

foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
      set strap $sbox
    }
  }
}
set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
odb::dbSBox_create [lindex [$net getSWires] 0] $via $x $y STRIPE

write_db $::env(CASE_OUT)
