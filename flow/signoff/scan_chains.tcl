# ============================================================================
# scan_chains.tcl       Length and polarity of every scan chain
# ============================================================================

# Usage: tclsh scan_chains.tcl TOP TABLE NETLIST ...

lassign $argv top table
set netlists [lrange $argv 2 end]

set output_pins {Y Q QN GCLK CON SN H L}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Escaped names lose their backslash and closing space, so that a bit of an
# escaped bus reads as name[3].

proc normal {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    regexp {^\\(\S+)\s*(.*)$} $name -> base rest
    set name "$base$rest"
  }
  return [string map {" " ""} $name]
}

# Bits of a connection, most significant first
proc bits {expression widths} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set found {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend found {*}[bits $part $widths]
    }
    return $found
  }
  if {[regexp {^(\d+)'[bB]([01]+)$} $expression -> size value]} {
    return [lmap bit [split $value ""] { string cat const$bit }]
  }
  set name [normal $expression]
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set found {}
    for {set index $high} {$index != $low + $step} {incr index $step} {
      lappend found "$base\[$index\]"
    }
    return $found
  }
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    return [bits "$name\[$high:$low\]" $widths]
  }
  return [list $name]
}

# module -> {ports {name {direction high low}} instances {name {type connections}}
#            aliases {net net}}
set modules [dict create]
foreach file $netlists {
  if {![file exists $file]} {
    puts "MISS  scan_chains_$top none  netlist $file is missing"
    exit 1
  }
  set handle [open $file]
  set text [regsub -all {//[^\n]*} [read $handle] ""]
  close $handle
  set position 0
  while {[set begin [string first "module " $text $position]] >= 0} {
    set finish [string first "endmodule" $text $begin]
    set body [string range $text $begin [expr {$finish - 1}]]
    set position [expr {$finish + 9}]
    set header_end [string first ";" $body]
    regexp {^module\s+(\S+?)\s*\(} $body -> name
    set ports [dict create]
    set widths [dict create]
    set instances [dict create]
    set aliases {}
    foreach statement [split [string range $body [expr {$header_end + 1}] end] ";"] {
      set statement [string trim [string map {\n " " \t " "} $statement]]
      set kind [lindex [split $statement] 0]
      if {$kind in {input output inout wire}} {
        regexp {^\S+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$} $statement -> high low names
        foreach signal [split $names ,] {
          set signal [normal $signal]
          if {$high ne ""} {
            dict set widths $signal [list $high $low]
          }
          if {$kind ne "wire"} {
            dict set ports $signal [list $kind $high $low]
          }
        }
      } elseif {$kind eq "assign"} {
        regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right
        lappend aliases [list $left $right]
      } elseif {[set open [string first "(" $statement]] > 0} {
        set words [string trim [string range $statement 0 [expr {$open - 1}]]]
        set type [lindex [split $words] 0]
        set instance [normal [string range $words [string length $type] end]]
        set pins {}
        foreach {all pin expression} [regexp -all -inline {\.([^\s(]+)\s*\(([^()]*)\)} \
                                        [string range $statement $open end]] {
          lappend pins $pin $expression
        }
        dict set instances $instance [list $type $pins]
      }
    }
    dict set modules $name [dict create ports $ports widths $widths instances $instances aliases $aliases]
  }
}
if {![dict exists $modules $top]} {
  puts "MISS  scan_chains_$top none  module $top is not in the netlists"
  exit 1
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# net -> list of {instance pin} loads, with assigned nets merged

proc connectivity {module} {
  global modules output_pins
  set data [dict get $modules $module]
  set widths [dict get $data widths]
  set canonical [dict create]
  foreach pair [dict get $data aliases] {
    lassign $pair left right
    foreach target [bits $left $widths] source [bits $right $widths] {
      dict set canonical $target $source
    }
  }
  set loads [dict create]
  set drivers [dict create]
  dict for {instance entry} [dict get $data instances] {
    lassign $entry type pins
    set child_ports {}
    if {[dict exists $modules $type]} {
      set child [dict get $modules $type]
      set child_ports [dict get $child ports]
    }
    foreach {pin expression} $pins {
      if {[dict exists $child_ports $pin]} {
        lassign [dict get $child_ports $pin] direction high low
        set pin_bits [list $pin]
        if {$high ne ""} {
          set pin_bits [bits "$pin\[$high:$low\]" {}]
        }
      } else {
        set direction [expr {$pin in $output_pins ? "output" : "input"}]
        set pin_bits [list $pin]
      }
      foreach net [bits $expression $widths] pin_bit $pin_bits {
        if {$net eq "" || $pin_bit eq ""} {
          continue
        }
        while {[dict exists $canonical $net]} {
          set net [dict get $canonical $net]
        }
        if {$direction eq "output"} {
          dict set drivers $instance/$pin_bit $net
        } else {
          dict lappend loads $net [list $instance $pin_bit]
        }
      }
    }
  }
  set port_nets [dict create]
  dict for {port entry} [dict get $data ports] {
    lassign $entry direction high low
    set port_bits [list $port]
    if {$high ne ""} {
      set port_bits [bits "$port\[$high:$low\]" {}]
    }
    foreach bit $port_bits {
      set net $bit
      while {[dict exists $canonical $net]} {
        set net [dict get $canonical $net]
      }
      dict set port_nets $bit $net
    }
  }
  return [list $loads $drivers $port_nets $canonical]
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From a net, the next element of the chain is found through buffers and
# inverters only: a scan flop's SI, a lane's scan_in or the scan_out port.
# Every scan flop inverts, because the kit's scan flops have only QN.

proc trace {module index} {
  global modules chains graphs
  if {![dict exists $graphs $module]} {
    dict set graphs $module [connectivity $module]
  }
  lassign [dict get $graphs $module] loads drivers port_nets
  set instances [dict get $modules $module instances]
  set out_nets [dict create]
  dict for {bit net} $port_nets {
    dict lappend out_nets $net $bit
  }
  set net [dict get $port_nets "scan_in\[$index\]"]
  set length 0
  set inverted 0
  set visited [dict create]
  while 1 {
    set queue [list [list $net 0]]
    set next {}
    for {set hops 0} {[llength $queue] > 0 && $hops < 1000} {incr hops} {
      set queue [lassign $queue head]
      lassign $head here parity
      if {[dict exists $out_nets $here] && "scan_out\[$index\]" in [dict get $out_nets $here]} {
        lappend next [list port $parity]
      }
      if {![dict exists $loads $here]} {
        continue
      }
      foreach load [dict get $loads $here] {
        lassign $load instance pin
        set type [lindex [dict get $instances $instance] 0]
        if {[regexp {^(BUF|HB)} $type] && $pin eq "A"} {
          lappend queue [list [dict get $drivers $instance/Y] $parity]
        } elseif {[regexp {^INV} $type] && $pin eq "A"} {
          lappend queue [list [dict get $drivers $instance/Y] [expr {!$parity}]]
        } elseif {[regexp {^SDF} $type] && $pin eq "SI"} {
          lappend next [list flop $parity $instance]
        } elseif {[dict exists $chains $type] && [regexp {^scan_in\[(\d+)\]$} $pin -> child]} {
          lappend next [list block $parity $instance $type $child]
        }
      }
    }
    if {[llength $next] != 1} {
      return [list error "chain $index forks or stops after $length flops ([llength $next] successors)"]
    }
    lassign [lindex $next 0] kind parity instance type child
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      return [list $length $inverted]
    }
    if {[dict exists $visited $instance/$child]} {
      return [list error "chain $index loops at $instance"]
    }
    dict set visited $instance/$child 1
    if {$kind eq "flop"} {
      incr length
      set inverted [expr {!$inverted}]
      set net [dict get $drivers $instance/QN]
    } else {
      lassign [dict get $chains $type $child] child_length child_inverted
      incr length $child_length
      set inverted [expr {$inverted ^ $child_inverted}]
      set net [dict get $drivers "$instance/scan_out\[$child\]"]
    }
  }
}

# Lower modules with scan ports first, so that the top passes through them
set chains [dict create]
set graphs [dict create]
set order [lsearch -all -inline -not -exact [dict keys $modules] $top]
lappend order $top
set failures 0
foreach module $order {
  set ports [dict get $modules $module ports]
  if {![dict exists $ports scan_in]} {
    continue
  }
  lassign [dict get $ports scan_in] direction high low
  for {set index $low} {$index <= $high} {incr index} {
    set result [trace $module $index]
    if {[lindex $result 0] eq "error"} {
      puts "MISS  scan_chains_$module none  [lindex $result 1]"
      incr failures
      continue
    }
    dict set chains $module $index $result
  }
}
if {$failures > 0 || ![dict exists $chains $top]} {
  exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# One hex word a chain for the testbench: bit 20 inverted, bits 19:0 length

set handle [open $table w]
dict for {index result} [dict get $chains $top] {
  lassign $result length inverted
  puts $handle [format %06x [expr {($inverted << 20) | $length}]]
  puts [format "chain %2d: %4d flops, %s" $index $length [expr {$inverted ? "inverted" : "true"}]]
}
close $handle
exit 0
