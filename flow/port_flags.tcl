# Hold buffer on the vid_ready flag paths

# The input pins of a register, and of the single-fanout gates before it up
# to the depth, on any of the nets
proc port_gate_inputs {register nets depth} {
  set found {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    if {$net in $nets} {
      lappend found $iterm
    } elseif {$depth > 0} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "" && [llength [$net getITerms]] == 2} {
        lappend found {*}[port_gate_inputs $driver $nets [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# The flip-flop of a register, by the register's name and the suffix that
# synthesis gives a flip-flop
proc register_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [regexp {^\$_[A-Z]+_[A-Z0-9]+_$} [string range $plain [string length $name] end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 964 "port flags: [llength $found] registers named $name, not one"
  }
  return [lindex $found 0]
}

# The net behind the vid_ready port's input buffer, and every net that
# buffers drive from it
proc vid_ready_nets {block} {
  set port_loads [[[$block findBTerm vid_ready] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    utl::error FLW 969 "port flags: the vid_ready port drives [llength $port_loads] pins, not its input buffer alone"
  }
  set nets [list [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# The hold buffer that an earlier step put on vid_ready for the flags, or ""
proc port_flags_buffer {block} {
  foreach net [vid_ready_nets $block] {
    foreach iterm [$net getITerms] {
      set tag [odb::dbStringProperty_find [$iterm getInst] hold_buffer]
      if {[$iterm isInputSignal] && $tag ne "NULL" && [$tag getValue] eq "vid_ready flags"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# Put one buffer in front of the gate inputs that lead from vid_ready to the
# video frame and line flag registers alone. vid_ready counts its budget from
# the mean clk_core arrival, and route 15's base had +0.03 ps of shift hold at
# FF into u_video_out.vid_sol, while these paths had over 70 ps of func setup
# at SS. The shift repair keeps off the vid_ready net as a whole, since it
# also feeds the video data registers. The buffer is tagged as a hold buffer.
proc buffer_port_flags {block master name find_register} {
  set nets [vid_ready_nets $block]
  set flag_pins {}
  foreach flag {vid_sol vid_eol vid_sof vid_eof} {
    set register [$find_register u_video_out.$flag]
    set pins [port_gate_inputs $register $nets 2]
    if {[llength $pins] != 1} {
      utl::error FLW 965 "port flags: [llength $pins] gate inputs lead from vid_ready to u_video_out.$flag, not one"
    }
    lappend flag_pins {*}$pins
  }

  # Take the pins from the one vid_ready net that they share
  set port_net [lsort -unique [lmap pin $flag_pins {$pin getNet}]]
  if {[llength $port_net] != 1} {
    utl::error FLW 962 "port flags: the flag gate inputs lie on [llength $port_net] buffered vid_ready nets, not one"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set xs 0
  set ys 0
  foreach pin $flag_pins {
    $pin disconnect
    $pin connect $buffered
    set box [[$pin getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$xs / [llength $flag_pins]}] [expr {$ys / [llength $flag_pins]}]
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  odb::dbStringProperty_create $buffer hold_buffer "vid_ready flags"
  return $flag_pins
}
