# Leaf slew and port register arrivals

namespace eval ::leaves {}

# Split a leaf net in two along its longer side, the second half on a copy of its driving buffer
proc ::leaves::split {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $loads] < 4} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  set bbox [$net getTermBBox]
  set axis [expr {[$bbox dx] >= [$bbox dy] ? 0 : 1}]
  set placed {}
  foreach iterm $loads {
    lappend placed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]

  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach entry [lrange $placed $half end] {
    set iterm [lindex $entry 1]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $copy_net
  }

  # Put each buffer at the centre of its half
  foreach {buffer part} [list $driver [lrange $placed 0 [expr {$half - 1}]] $copy [lrange $placed $half end]] {
    set x 0
    set y 0
    foreach entry $part {
      lassign [[[lindex $entry 1] getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
  }
  return 1
}

# Split every buffered clock net with a register pin over the slew limit at the slow corner
proc ::leaves::repair {limit_ps} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set nets [[$iterm getNet] getId] [$iterm getNet]
  }
  set split 0
  dict for {id net} $nets {
    incr split [::leaves::split $net]
  }
  puts "leaves: [dict size $nets] clock nets with a register pin over $limit_ps ps, $split split"
  return $split
}

# Registers that a port reaches through logic alone, or that reach a port. The scan enable and
# test mode are held in every sign-off mode, and reset ports end at their synchronizers.
proc ::leaves::port_registers {} {
  set block [ord::get_db_block]
  set skip {core_clk cfg_clk rx_clk core_rst_n cfg_rst_n rx_rst_n scan_en test_mode}
  set found {}
  foreach direction {INPUT OUTPUT} {
    set seen {}
    set pending {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni $skip} {
        lappend pending [$bterm getNet]
      }
    }
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lreplace $pending end end]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
          dict set found [$inst getId] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "INPUT" ? [$other isOutputSignal] : ([$other isInputSignal] && ![$other isClocked])} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Delay the port registers that the tree clocks early: those on one net that end more than the margin
# before their clock's mean move together behind a chain of buffers, which sign-off's port skew asks for
proc ::leaves::align_ports {registers margin_ps step_ps} {
  set block [ord::get_db_block]
  set delay [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set leaf [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added 0
  set early 0
  dict for {clock pins} [::balance::sink_arrivals] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set groups {}
    dict for {id arrival} $pins {
      set iterm [odb::dbITerm_getITerm $block $id]
      if {![dict exists $registers [[$iterm getInst] getId]] || $arrival >= $mean - $margin_ps} continue
      dict lappend groups [[$iterm getNet] getId] [list $iterm $arrival]
      incr early
    }
    dict for {net_id members} $groups {
      set net [odb::dbNet_getNet $block $net_id]
      set total 0.0
      set x 0
      set y 0
      foreach member $members {
        set total [expr {$total + [lindex $member 1]}]
        lassign [[[lindex $member 0] getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set count [expr {max(1, round(($mean - $total / [llength $members]) / $step_ps))}]
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set driver_net $net
      for {set i 0} {$i < $count} {incr i} {
        set index [incr ::balance::inserted]
        set master [expr {$i == $count - 1 && [llength $members] > 8 ? $leaf : $delay}]
        set buffer [odb::dbInst_create $block $master "clock_port_buffer_$index"]
        set out [odb::dbNet_create $block "clock_port_net_$index"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver_net $out
        incr added
      }
      foreach member $members {
        set iterm [lindex $member 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $driver_net
      }
    }
    puts [format "ports: %s mean %.1f ps, %d port registers more than %.0f ps early, %d nets delayed" \
      $clock $mean $early $margin_ps [dict size $groups]]
    set early 0
  }
  return $added
}

# Report the port registers' spread about each clock's mean
proc ::leaves::report_ports {registers} {
  set block [ord::get_db_block]
  dict for {clock pins} [::balance::sink_arrivals] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set low ""
    set high ""
    set count 0
    dict for {id arrival} $pins {
      if {![dict exists $registers [[[odb::dbITerm_getITerm $block $id] getInst] getId]]} continue
      incr count
      set offset [expr {$arrival - $mean}]
      if {$low eq "" || $offset < $low} { set low $offset }
      if {$high eq "" || $offset > $high} { set high $offset }
    }
    if {$count} {
      puts [format "ports: %s %d port registers from %+.1f to %+.1f ps of the mean %.1f ps" $clock $count $low $high $mean]
    }
  }
}
