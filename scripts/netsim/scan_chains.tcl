# Traces every scan chain of a level's netlist from scan_in[i] to scan_out[i]
# and writes each chain's length, inversion and last flop for the shift bench.
#
#   tclsh scan_chains.tcl LEVEL NETLIST SLICE_NETLIST OUTPUT_DIR
#
# SLICE_NETLIST is the slice's own netlist; swp_group reads it for the chains
# that pass through the slices.

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv level netlist_file slice_file output_dir
if {$output_dir eq ""} {
  error "usage: tclsh scan_chains.tcl LEVEL NETLIST SLICE_NETLIST OUTPUT_DIR"
}

proc buffer_like {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_inv_* $master]}]
}

# scan inputs and ports that NET reaches through buffers and inverters
proc next_stops {var net} {
  upvar $var netlist
  set stops {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[info exists netlist(port,$net)] && $netlist(port,$net) eq "output"} {
      lappend stops [list port $net $parity]
    }
    if {![info exists netlist(loads,$net)]} {
      continue
    }
    foreach {inst pin} $netlist(loads,$net) {
      if {$inst eq ""} {
        lappend pending $pin $parity
        continue
      }
      set master $netlist(cell,$inst)
      if {[buffer_like $master]} {
        set output [pin_net netlist $inst [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {$output ne ""} {
          lappend pending $output [expr {$parity ^ [string match sg13g2_inv_* $master]}]
        }
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend stops [list flop $inst $parity]
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend stops [list block $inst $parity $chain]
      }
    }
  }
  return $stops
}

# Follows chain INDEX. BLOCK_CHAINS gives, for each hardened master, its chains
# as length inversion last-flop triples.
proc trace_chain {var index block_chains} {
  upvar $var netlist
  set net "scan_in\[$index\]"
  if {![info exists netlist(port,$net)]} {
    error "scan: no port $net"
  }
  set length 0
  set inversion 0
  set last ""
  set visited [dict create]
  while 1 {
    set stops [next_stops netlist $net]
    set chain_stops {}
    foreach stop $stops {
      if {[lindex $stop 0] ne "port" || [string match scan_out* [lindex $stop 1]]} {
        lappend chain_stops $stop
      }
    }
    if {[llength $chain_stops] == 0} {
      error "scan: chain $index is broken after [expr {$last eq {} ? {its input} : $last}]"
    }
    if {[llength $chain_stops] > 1} {
      error "scan: chain $index forks after [expr {$last eq {} ? {its input} : $last}]: [lmap stop $chain_stops {lindex $stop 1}]"
    }
    lassign [lindex $chain_stops 0] kind name parity chain
    set inversion [expr {$inversion ^ $parity}]
    switch $kind {
      port {
        if {$name ne "scan_out\[$index\]"} {
          error "scan: chain $index leaves on $name"
        }
        return [list $length $inversion $last]
      }
      flop {
        if {[dict exists $visited $name]} {
          error "scan: chain $index loops at $name"
        }
        dict set visited $name 1
        incr length
        set last $name
        set net [pin_net netlist $name Q]
      }
      block {
        set master $netlist(cell,$name)
        if {![dict exists $block_chains $master]} {
          error "scan: no chains known for $master"
        }
        lassign [lindex [dict get $block_chains $master] $chain] block_length block_inversion block_last
        incr length $block_length
        set inversion [expr {$inversion ^ $block_inversion}]
        set last "$name/$block_last"
        set net [pin_net netlist $name "scan_out\[$chain\]"]
      }
    }
    if {$net eq ""} {
      error "scan: chain $index stops at the open output of $last"
    }
  }
}

proc chain_count {var} {
  upvar $var netlist
  set count 0
  while {[info exists netlist(port,scan_in\[$count\])]} {
    incr count
  }
  return $count
}

proc trace_level {file module block_chains outputs} {
  array set netlist {}
  read_netlist $file $module netlist $outputs
  set chains {}
  for {set index 0} {$index < [chain_count netlist]} {incr index} {
    lappend chains [trace_chain netlist $index $block_chains]
  }
  set flops 0
  foreach inst $netlist(cells) {
    if {[string match sg13g2_sdf* $netlist(cell,$inst)]} {
      incr flops
    }
  }
  return [list $chains $flops]
}

set block_chains [dict create]
set outputs {}
if {$level eq "swp_group"} {
  lassign [trace_level $slice_file swp_slice {} {}] slice_chains
  dict set block_chains swp_slice $slice_chains
  set outputs [block_outputs $slice_file swp_slice]
}
lassign [trace_level $netlist_file $level $block_chains $outputs] chains flops

# report, and the bench's inputs: lengths and inversions, one hex word a line
file mkdir $output_dir
set report [open [file join $output_dir chains.txt] w]
set lengths [open [file join $output_dir chain_length.hex] w]
set inversions [open [file join $output_dir chain_invert.hex] w]
set failures 0
set chained 0
set index 0
foreach chain $chains {
  lassign $chain length inversion last
  puts $lengths [format %x $length]
  puts $inversions $inversion
  set line [format "chain %2d  %5d flops  %s  ends on %s" $index $length \
    [expr {$inversion ? "inverting" : "direct"}] $last]
  if {[regexp {sync[^/]*\.stage1} $last]} {
    append line "  FAIL a synchroniser's first stage"
    incr failures
  }
  puts $report $line
  puts $line
  if {![string match */* $last]} {
    incr chained $length
  }
  incr index
}
set line "$level: $flops scan flops of its own, $chained in chains"
puts $report $line
puts $line
close $report
close $lengths
close $inversions
if {$failures > 0} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
puts "SCAN CHAINS PASS"
