# Scan flops in place of the plain registers
source [file join [file dirname [info script]] load.tcl]
open_stage floorplan

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# The scan flop has more pins than the plain one, so the database cannot swap
# the master in place: a new instance takes over the nets and the name.
proc replace_register {block inst twin} {
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  return $scan_flop
}

# SDFH has only an inverted output, as the plain registers have, so QN stays
# QN and the data need no inverter. Each chain inverts at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[$master isSequential] && ![string match $scan_exempt_masters [$master getName]]} {
      error "register [$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }
  set scan_flop [replace_register $block $inst $twin]
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan flops: $swapped"

save_stage scan_swap
