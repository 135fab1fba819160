# Lumut-FH write-copy clock delay

# Delay the clock of each write copy against its macros (useful skew)
# A copy stands beside its channel's macros, so its outputs reach wd_in
# over little wire, and hold repair paid the macros' hold at FF (about
# 63 ps) bit by bit: 266 hold buffers after the tree and 416 at the end of
# the third closing build. BUFx2 pads in front of the copy gate's leaves
# launch the copy later instead. The same delay adds setup margin to the
# paths from the update unit into the copy and takes it from the copy's
# paths to the macros, which have more to spare. This is a timing decision
# and not an exception: the pads are part of the clock tree, the SDC is
# unchanged and every path is timed with them.
# Each leaf takes as many pads as its worst wd_in hold needs to reach 25 ps
# (the repair margin of 10 ps and 15 ps for the route), as far as its worst
# wd_in setup at SS keeps 40 ps for the route and the hold of its D pins
# and of its gate's enable keeps the repair margin. A pad costs about
# 10 ps at FF and 17 ps at SS.
set copy_hold_target 25.0
set copy_setup_keep 40.0
set copy_input_keep 10.0
set copy_enable_keep 10.0
set copy_pad_fast 10.0
set copy_pad_slow 17.0

# Worst slack of a property over pins, in ps
proc worst_pin_slack { pins property } {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Collect the copy gate's leaves, their flops and the wd_in pins they reach
set copy_leaves {}
foreach inst [$block getInsts] {
  if { ![string match *.gen_copy.u_copy_gate.u_icg* [$inst getName]] } {
    continue
  }
  set flops {}
  set wd_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set flop [sta::find_instance [[$iterm getInst] getName]]
    lappend flops $flop
    foreach output [get_pins -of_objects $flop -filter "direction == output"] {
      foreach end [get_fanout -from $output -endpoints_only -flat] {
        if { [string match *u_macro/wd_in* [get_full_name $end]] } {
          lappend wd_pins $end
        }
      }
    }
  }
  if { [llength $wd_pins] == 0 } {
    utl::error FLW 95 "Copy gate leaf [$inst getName] reaches no wd_in pin."
  }
  dict set copy_leaves [$inst getName] [list $flops $wd_pins]
}
if { [dict size $copy_leaves] == 0 } {
  utl::error FLW 96 "No write-copy clock gate was found."
}

# Worst slacks of one leaf: wd_in hold and setup, D hold and setup, SI hold, enable hold
proc copy_leaf_slacks { leaf entry } {
  lassign $entry flops wd_pins
  set d_pins [get_pins -of_objects $flops -filter "lib_pin_name == D"]
  set si_pins [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
  set enable [get_pins -of_objects [sta::find_instance $leaf] -filter "lib_pin_name == ENA"]
  return [list [worst_pin_slack $wd_pins slack_min] [worst_pin_slack $wd_pins slack_max] \
    [worst_pin_slack $d_pins slack_min] [worst_pin_slack $d_pins slack_max] \
    [worst_pin_slack $si_pins slack_min] [worst_pin_slack $enable slack_min]]
}

# Print the worst of each slack over the leaves of each copy
proc report_copy_slacks { leaves stage } {
  set worst {}
  dict for {leaf entry} $leaves {
    regexp {gen_write_channel\\\[([0-9]+)\\\]} $leaf match channel
    set slacks [copy_leaf_slacks $leaf $entry]
    if { [dict exists $worst $channel] } {
      set slacks [lmap a $slacks b [dict get $worst $channel] { expr { min($a, $b) } }]
    }
    dict set worst $channel $slacks
  }
  dict for {channel slacks} $worst {
    puts [format "%s: copy %d, wd_in hold %6.1f setup %6.1f, D hold %6.1f setup %6.1f, SI hold %6.1f, enable hold %6.1f ps" \
      $stage $channel {*}$slacks]
  }
}
report_copy_slacks $copy_leaves "Copy clock before"

# Pad each leaf in rounds, measuring again after each
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set copy_chains 0
set copy_pads 0
for { set round 1 } { $round <= 3 } { incr round } {
  set added 0
  dict for {leaf entry} $copy_leaves {
    lassign [copy_leaf_slacks $leaf $entry] wd_hold wd_setup d_hold d_setup si_hold enable_hold
    set count [expr { min(int(ceil(($copy_hold_target - $wd_hold) / $copy_pad_fast)),
      int(floor(($wd_setup - $copy_setup_keep) / $copy_pad_slow)),
      int(floor(($enable_hold - $copy_enable_keep) / $copy_pad_fast)),
      int(floor(($d_hold - $copy_input_keep) / $copy_pad_fast))) }]
    if { $round == 1 } {
      puts [format "Copy clock: %-66s wd_in hold %6.1f setup %6.1f, D hold %6.1f setup %6.1f, SI hold %6.1f, enable hold %6.1f ps, %d pads" \
        $leaf $wd_hold $wd_setup $d_hold $d_setup $si_hold $enable_hold $count]
    }
    if { $count <= 0 } {
      continue
    }
    insert_clock_pads $block $leaf $pad_master $count "clock_copy_pad_$copy_chains"
    incr copy_chains
    incr copy_pads $count
    incr added $count
  }
  global_connect
  estimate_parasitics -placement
  puts "Copy clock: round $round, $added pads, $copy_pads in all on [dict size $copy_leaves] leaves"
  if { $added == 0 } {
    break
  }
}
report_copy_slacks $copy_leaves "Copy clock after"
