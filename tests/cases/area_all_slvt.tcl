# Known fault for the area check: every standard cell that may be changed swapped to its SLVT twin
set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$database findMaster [regsub {_(L|R)$} [$master getName] _SL]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
  }
}
