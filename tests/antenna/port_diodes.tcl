# Every input of the partition keeps the antenna diode that the flow puts
# beside its pin (flow/antenna_cells.tcl) on the port's own net. The top's
# nets into a partition end at that pin, and the stricter antenna reading
# counts only a diode on the gate's side of TopMetal1 there.
read_db $::env(ODB)
set block [ord::get_db_block]

set inputs 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  incr inputs
  set diode 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      set diode 1
    }
  }
  if {!$diode} {
    lappend missing [$bterm getName]
  }
}

foreach name [lrange $missing 0 9] {
  puts "port_diodes: no diode on $name"
}
if {!$inputs} {
  puts "port_diodes: fail, no connected input in $::env(ODB)"
  exit 1
}
if {[llength $missing]} {
  puts "port_diodes: fail, [llength $missing] of $inputs inputs without a diode on the port's net"
  exit 1
}
puts "port_diodes: pass, $inputs inputs each with a diode on the port's net"
