# Lumut-FH cell classes of a database
#
# Counts the placed standard cells (fill, taps and decaps left out), the
# hold cells, the clock network's cells by the script that made them, and
# the cells of the scan-enable net from its pin to the SE pins. Names are
# those that the flow's scripts give; a clock-net buffer that matches no
# name is counted apart as unnamed, so nothing drops out silently.
#
# openroad -exit scripts/cell_classes.tcl with CELL_CLASSES_ODB set.

set odb $::env(CELL_CLASSES_ODB)
if { ![file exists $odb] } {
  error "$odb is missing."
}
read_db $odb
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "$odb holds no block."
}

# Clock-network buffers by the pattern of their name, first match wins
set classes {
  {tap chain delay buffers} {^clock_trunk_\d+$} BUFx12_ASAP7_75t_L
  {core trunk and tap trees} {^clock_trunk_} {}
  {tree builder's buffers} {^(clkbuf_|wire\d+$)} {}
  {leaf padding} {^clock_pad_\d+_\d+$} {}
  {late-leaf chains} {^clock_late_} {}
  {SRAM branches} {^clock_sram_} {}
  {write-copy pads} {^clock_copy_pad_} {}
  {port-register pads} {^clock_port_pad_} {}
  {setup pads} {^clock_skew_pad_} {}
  {stray leaves} {^clock_stray_leaf_} {}
  {ingress leaves and pads} {^clock_ingress_} {}
  {fabric tree} {^clock_(leaf|branch|pad)_ahb_hclk_} {}
  {gate copies} {} ICG
}
set counts {}
foreach {label pattern master} $classes {
  dict set counts $label 0
}
dict set counts {unnamed clock-net cells} 0

set placed 0
set physical 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
    incr physical
    continue
  }
  incr placed
  set inst_name [$inst getName]
  if { [string match hold* $inst_name] } {
    incr hold
    continue
  }
  # A cell on a clock net: its output drives a net of type CLOCK
  set clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { !$clock } {
    continue
  }
  set found 0
  foreach {label pattern want} $classes {
    if { $pattern ne "" && ![regexp $pattern $inst_name] } {
      continue
    }
    if { $want ne "" && ![string match ${want}* $name] } {
      continue
    }
    dict incr counts $label
    set found 1
    break
  }
  if { !$found && ![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] } {
    dict incr counts {unnamed clock-net cells}
    puts "Cell classes: unnamed clock-net cell $inst_name ($name)"
  }
}

# Cells of the scan-enable net, from the pin through every buffer
set port [$block findBTerm scan_en]
if { $port eq "NULL" } {
  error "No scan_en port."
}
set scan_cells 0
set scan_area 0.0
set se_pins 0
set dbu [$block getDbUnitsPerMicron]
set nets [list [$port getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(BUF|HB)} [$master getName]] } {
        incr scan_cells
        set scan_area [expr { $scan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr se_pins
      }
    }
  }
  set nets $next
}

puts [format "Cell classes: %s" $odb]
puts [format "Cell classes: %d placed standard cells (fill, taps and decaps left out: %d)" $placed $physical]
puts [format "Cell classes: %d hold cells (hold*)" $hold]
dict for {label count} $counts {
  puts [format "Cell classes: %-28s %5d" $label $count]
}
puts [format "Cell classes: scan_en net, %d buffers (%.2f um2) to %d pins" $scan_cells $scan_area $se_pins]
