# Every third standard cell with an SLVT twin takes that twin, which puts the SLVT share at about 33%, over 28%.
source flow/common.tcl
read_db $::env(CASE_INPUT)
read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL name]} continue
  set twin [[ord::get_db] findMaster $name]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
  }
}
puts [area_figures]
write_db $::env(CASE_OUTPUT)
