# PORT BUFFERS
# Repair after the tree took out some input buffers of tone_data to gain setup, which left
# those ports meeting a register directly. The buffers that the placer put on the ports are
# kept from here on.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master]} {
      continue
    }
    set is_input [string equal [$bterm getIoType] INPUT]
    if {$is_input == [$iterm isInputSignal]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
