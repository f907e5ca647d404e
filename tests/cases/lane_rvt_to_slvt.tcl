# Every RVT cell of a lane database copy takes its SLVT twin, so over half the cells are SLVT
read_db $::env(CASE_IN)

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(CASE_OUT)
