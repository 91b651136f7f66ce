# The partition's abstract states no antenna values, so the top's antenna
# check and repair take a net into a partition input for one without a
# gate, whatever wire the top gives it. Here each input pin of the
# partition's master in the top's database gets the gate area that the pin
# drives inside the partition: the kit's gate area (its LEF) of each cell
# input on the pin's net, read from the partition's final database
# (LINK_FINAL_ODB). No diffusion area is stated, though the partition puts a
# diode beside each input and each gate that it drives, since the kit's
# rule counts a diode only from the metal that joins it: on the routed top
# at f7be081 a 243 um Metal2 wire from u_link3's cfg_wdata[20] pin left the
# diodes beside the pin on both sides, each joined by Metal3, and the
# stricter deck read 291 on Metal2 against 200. The internal wire from pin
# to gate is left out (up to about 20 um at the pins' rows), within the
# repair's ratio margin. The repairs from global routing on then see these
# nets; their database keeps the values.
set gate_area [dict create]
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set macro ""
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} continue
  if {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area $macro/$pin $area
    set pin ""
  }
}
close $lef
if {[dict size $gate_area] == 0} {
  error "link_gate_areas: no gate area read from the kit's LEF"
}

set link_db [odb::dbDatabase_create]
odb::read_db $link_db $::env(LINK_FINAL_ODB)
set link_block [[$link_db getChip] getBlock]
set master [[ord::get_db] findMaster bxtr_link]
if {$master eq "NULL"} {
  error "link_gate_areas: no bxtr_link master in the top's database"
}
set pins 0
set total 0.0
foreach bterm [$link_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set area 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} {
      set area [expr {$area + [dict get $gate_area $key]}]
    }
  }
  if {$area == 0.0} continue
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    error "link_gate_areas: the master has no pin [$bterm getName]"
  }
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$mterm hasDefaultAntennaModel]} {
    error "link_gate_areas: [$bterm getName] already has antenna values"
  }
  set model [$mterm createDefaultAntennaModel]
  $model addGateAreaEntry $area $layer
  incr pins
  set total [expr {$total + $area}]
}
odb::dbDatabase_destroy $link_db
puts [format "link_gate_areas: %d partition inputs, %.2f um2 of gate" $pins $total]
