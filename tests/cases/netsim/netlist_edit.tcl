# Writes a copy of a netlist with one planted fault:
#   tclsh netlist_edit.tcl scan_enable_low NETLIST OUTPUT
#     the first scan flop in the file shifts no more (SCE tied low)
#   tclsh netlist_edit.tcl undriven_output NETLIST OUTPUT PORT
#     output PORT loses its driver
lassign $argv fault input output port
set channel [open $input]
set text [read $channel]
close $channel

switch $fault {
  scan_enable_low {
    if {![regexp -indices {sg13g2_sdf\w+\s+\S+\s*\([^;]*?\.SCE\(([^()]*)\)} $text -> net]} {
      error "netlist_edit: no scan flop in $input"
    }
    set text [string replace $text {*}$net "1'b0"]
  }
  undriven_output {
    regsub -all {[][]} $port {\\&} pattern
    set count [regsub -all "\\.(X|Y|Q)\\($pattern\\)" $text ".\\1(${port}_undriven)" text]
    if {$count != 1} {
      error "netlist_edit: $count drivers of $port in $input"
    }
  }
  default {
    error "netlist_edit: unknown fault $fault"
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
