# reader for the flat netlists that OpenROAD writes: one module, bit-blasted
# nets, buses on instance pins as concatenations

proc net_name {text} {
  return [string trim $text]
}

# instance pins of a connection, bit 0 last in a concatenation
proc pin_bits {pin value} {
  set value [string trim $value]
  if {[string index $value 0] ne "\{"} {
    return [list $pin [net_name $value]]
  }
  set parts [split [string range $value 1 end-1] ,]
  set width [llength $parts]
  set pairs {}
  set bit [expr {$width - 1}]
  foreach part $parts {
    lappend pairs "$pin\[$bit\]" [net_name $part]
    incr bit -1
  }
  return $pairs
}

# Reads module NAME from FILE into the array named by VAR:
#   cells            instance names
#   cell,INST        master
#   pins,INST        pin net pin net ...
#   loads,NET        inst pin inst pin ...
#   driver,NET       inst pin
#   port,NAME        input or output, for every bit
#   alias,NET        the net an assign connects it to
proc read_netlist {file module var outputs} {
  upvar $var netlist
  if {![file readable $file]} {
    error "netlist: cannot read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module(" $text]
  }
  if {$start < 0} {
    error "netlist: no module $module in $file"
  }
  set end [string first "endmodule" $text $start]
  if {$end < 0} {
    error "netlist: module $module in $file has no end"
  }
  set body [string range $text $start [expr {$end - 1}]]
  set netlist(cells) {}

  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
      if {$range eq ""} {
        set netlist(port,$name) $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set netlist(port,$name\[$bit\]) $direction
        }
      }
      continue
    }
    if {[regexp {^wire\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      set netlist(alias,[net_name $left]) [net_name $right]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
      error "netlist: cannot read statement '[string range $statement 0 80]' in $file"
    }
    set inst [string trim $inst]
    lappend netlist(cells) $inst
    set netlist(cell,$inst) $master
    set pins {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
      foreach {bit net} [pin_bits $pin $value] {
        if {$net eq ""} {
          continue
        }
        lappend pins $bit $net
        if {[is_output $master $bit $outputs]} {
          set netlist(driver,$net) [list $inst $bit]
        } else {
          lappend netlist(loads,$net) $inst $bit
        }
      }
    }
    set netlist(pins,$inst) $pins
  }

  # an assign joins two nets: loads of the right side also see the left
  foreach key [array names netlist alias,*] {
    set left [string range $key 6 end]
    set right $netlist($key)
    lappend netlist(loads,$right) "" $left
  }
}

# Output pins of kit cells and macros by name; OUTPUTS lists the output pins of
# hardened blocks as master pin pairs.
proc is_output {master pin outputs} {
  if {[string match sg13g2_* $master]} {
    return [expr {$pin in {X Y Q Q_N GCLK L_HI L_LO}}]
  }
  if {[string match RM_IHPSG13_* $master]} {
    return [string match *_DOUT* $pin]
  }
  regsub {\[\d+\]$} $pin "" base
  return [expr {[lsearch -exact $outputs [list $master $base]] >= 0}]
}

proc pin_net {var inst pin} {
  upvar $var netlist
  foreach {name net} $netlist(pins,$inst) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# output pins of a hardened block, from its own netlist's port list
proc block_outputs {file module} {
  array set block {}
  read_netlist $file $module block {}
  set outputs {}
  foreach key [array names block port,*] {
    if {$block($key) eq "output"} {
      regsub {\[\d+\]$} [string range $key 5 end] "" base
      if {[lsearch -exact $outputs [list $module $base]] < 0} {
        lappend outputs [list $module $base]
      }
    }
  }
  return $outputs
}
