# The register behind qdr0_wr_data[5] moves to the far side of the die in a copy of a placed top
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set net [[$block findBTerm {qdr0_wr_data[5]}] getNet]
set register ""
for {set depth 0} {$depth < 40 && $register eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { set register $inst }
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "SIGNAL"} { set net [$input getNet] }
    }
  }
}
if {$register eq ""} { error "no register behind qdr0_wr_data\[5\]" }

set die [$block getDieArea]
$register setLocation [expr {[$die xMax] - 20 * [$block getDbUnitsPerMicron]}] [lindex [$register getLocation] 1]
puts "moved [$register getName]"
write_db $::env(CASE_OUT)
