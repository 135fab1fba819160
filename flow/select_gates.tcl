# Lumut-FH select gates at the bank read pins

# Stand each bank's select gates beside its macro's read pins
# The gates drive the read word out of the bank, so the long wire starts at a
# gate that repair can size, rather than at the macro pin. They are moved
# after global placement and left for the detailed placer to legalize. Held
# FIRM through global placement, they made it diverge (GPL-0305) once its
# routability passes had ended.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Start one site beyond the rows' cut around each macro
set halo_um 1.5
if { [info exists ::env(MACRO_ROWS_HALO_X)] } {
  set halo_um $::env(MACRO_ROWS_HALO_X)
}
set halo [expr { round($halo_um * $dbu) }]

set banks 0
set held 0
set removed 0
array unset select_registers
while { [set macro [$block findInst "u_book.gen_bank\\\[$banks\\\].u_bank.u_macro"]] ne "NULL" } {
  set box [$macro getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  array unset taken
  for { set bit 0 } { $bit < 256 } { incr bit } {
    set index [expr { $banks * 256 + $bit }]
    set net [$block findNet "u_book.u_return_tree.bank_word\\\[$index\\\]"]
    if { $net eq "NULL" } {
      utl::error FLW 30 "Net u_book.u_return_tree.bank_word\[$index\] of bank $banks is missing."
    }
    set gate ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      } else {
        incr loads
      }
    }
    set pin [$macro findITerm "rd_out\[$bit\]"]
    if { $gate eq "" || $pin eq "NULL" } {
      utl::error FLW 31 "Bank $banks bit $bit has no select gate or no read pin."
    }

    # Check that the gate is on the read path: the read pin in, a load out
    # Synthesis keeps the net, not the gate, and could rebuild the select
    # from the read pin elsewhere and leave this gate without a load.
    # Timing-driven global placement buffers some read pins' long wires to
    # the gate's first place. With the gate beside the pin those buffers
    # serve nothing, so they are taken out.
    if { $loads == 0 } {
      utl::error FLW 33 "The select gate [$gate getName] of bank $banks bit $bit has no load."
    }
    set read_net [$pin getNet]
    set chain {}
    set input ""
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        set path {}
        while { $net ne $read_net } {
          set driver ""
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver [$other getInst]
            }
          }
          if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] \
               || [llength [$net getITerms]] != 2 } {
            set path ""
            break
          }
          lappend path $driver
          foreach other [$driver getITerms] {
            if { [$other isInputSignal] } {
              set net [$other getNet]
            }
          }
        }
        if { $path ne "" || $net eq $read_net } {
          set input $iterm
          set chain $path
        }
      }
    }
    if { $input eq "" } {
      utl::error FLW 34 "The select gate [$gate getName] of bank $banks bit $bit does not take rd_out\[$bit\]."
    }
    if { [llength $chain] > 0 } {
      set chain_net [$input getNet]
      $input disconnect
      $input connect $read_net
      foreach buffer $chain {
        foreach other [$buffer getITerms] {
          set net [$other getNet]
          if { [$other isOutputSignal] && $net ne "NULL" } {
            $other disconnect
            if { [llength [$net getITerms]] == 0 } {
              odb::dbNet_destroy $net
            }
          }
        }
        odb::dbInst_destroy $buffer
        incr removed
      }
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set row [expr { ($pin_y - $core_y) / $row_height }]
    set column [expr { [info exists taken($row)] ? $taken($row) : 0 }]
    set taken($row) [expr { $column + 1 }]
    set width [[$gate getMaster] getWidth]
    set slot [expr { $width + 2 * $site_width }]
    if { $pin_x > $centre } {
      set x [expr { [$box xMax] + $halo + $site_width + $column * $slot }]
    } else {
      set x [expr { [$box xMin] - $halo - $site_width - $column * $slot - $width }]
    }
    set x [expr { $core_x + (($x - $core_x) / $site_width) * $site_width }]
    $gate setLocation $x [expr { $core_y + $row * $row_height }]
    $gate setPlacementStatus PLACED
    incr held

    # Take the gate's select from ahead of the placer's buffers, and note it under that net
    # The buffers served the gates' first places. Placement repair buffers the select net again once the
    # copy stands among its gates.
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $read_net } {
        continue
      }
      set net [$iterm getNet]
      while { 1 } {
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
        if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
          break
        }
        set select_buffers([$driver getName]) $driver
        foreach other [$driver getITerms] {
          if { [$other isInputSignal] } {
            set net [$other getNet]
          }
        }
      }
      if { $net ne [$iterm getNet] } {
        $iterm disconnect
        $iterm connect $net
      }
      lappend slice_gates([$net getName]) [list $x [expr { $core_y + $row * $row_height }]]
    }
  }

  # Remove the buffers left without a load
  set swept 1
  while { $swept } {
    set swept 0
    foreach name [array names select_buffers] {
      set buffer $select_buffers($name)
      set loads 0
      foreach other [$buffer getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          set output [$other getNet]
          set loads [expr { [llength [$output getITerms]] - 1 }]
        }
      }
      if { $loads == 0 } {
        foreach other [$buffer getITerms] {
          set net [$other getNet]
          if { $net ne "NULL" } {
            $other disconnect
            if { [$other isOutputSignal] && [llength [$net getITerms]] == 0 } {
              odb::dbNet_destroy $net
            }
          }
        }
        odb::dbInst_destroy $buffer
        unset select_buffers($name)
        incr removed
        set swept 1
      }
    }
  }

  # Stand each select copy, with its output inverter, in the middle of its slice's gates
  foreach name [array names slice_gates] {
    set sum_x 0
    set sum_y 0
    foreach place $slice_gates($name) {
      lassign $place gate_x gate_y
      set sum_x [expr { $sum_x + $gate_x }]
      set sum_y [expr { $sum_y + $gate_y }]
    }
    set count [llength $slice_gates($name)]
    set x [expr { $core_x + (($sum_x / $count - $core_x) / $site_width) * $site_width }]
    set y [expr { $core_y + (($sum_y / $count - $core_y) / $row_height) * $row_height }]
    set net [$block findNet $name]
    for { set step 0 } { $step < 2 } { incr step } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      if { [[$driver getMaster] isSequential] } {
        set select_registers([$driver getName]) 1
        break
      }
      set net ""
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set net [$iterm getNet]
        }
      }
      if { $net eq "" } {
        break
      }
    }
  }
  array unset slice_gates
  array unset select_buffers
  incr banks
}
if { $banks == 0 } {
  utl::error FLW 32 "No bank macro u_book.gen_bank\[0\].u_bank.u_macro was found."
}
puts "Placement: $held select gates of $banks banks moved to their read pins, $removed buffers ahead of them removed"
set copies [array size select_registers]
puts "Placement: $copies select registers moved to the middle of their slices"
if { $copies != $banks * 8 } {
  utl::error FLW 35 "Found $copies select registers behind their slices' gates, not [expr { $banks * 8 }]."
}

# Stand each channel join beside the match register that it feeds
set joined 0
for { set bit 0 } { $bit < 256 } { incr bit } {
  set join [$block findInst "u_book.u_return_tree.gen_join.gen_bit\\\[$bit\\\].u_nand"]
  if { $join eq "NULL" } {
    continue
  }
  set register ""
  foreach iterm [[[$join findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set register [$iterm getInst]
    }
  }
  if { $register eq "" } {
    utl::error FLW 36 "The channel join [$join getName] does not feed a register."
  }
  lassign [$register getLocation] register_x register_y
  $join setLocation [expr { $register_x - [[$join getMaster] getWidth] - $site_width }] $register_y
  $join setPlacementStatus PLACED
  incr joined
}
if { $joined != 0 && $joined != 256 } {
  utl::error FLW 37 "Only $joined of 256 channel joins were found."
}
puts "Placement: $joined channel joins moved beside their match registers"
