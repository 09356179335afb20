# every third logic cell swapped to its SLVT twin, which lifts the share above the 25% cap
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[incr index] % 3} continue
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin]} continue
  set twin_master [$db findMaster $twin]
  if {$twin_master ne "NULL"} { $inst swapMaster $twin_master }
}
