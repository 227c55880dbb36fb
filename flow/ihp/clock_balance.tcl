# Clock balancing, after the tree is built below each tap
#
# Arrivals are late arrivals of the rising clock at the slow corner, with
# parasitics estimated from placement. Delay goes in as sg13g2_buf_4 stages
# ahead of a driver's clock input, in whole stages of SKC_DELAY_STAGE_NS
# (a first guess, corrected by measuring twice).
#
# 1. Clock gates: below each gate tap, every gate whose latest sink is early
#    against the latest of that tap gets stages ahead of its clock pin.
# 2. Taps: the tap whose latest sink is latest sets the target for all taps.
# 3. Shift mode: the register-port tree gets stages ahead of the scan_clk
#    input of its clock mux, so that under scan_clk its latest register is
#    level with the core tree's.

# The flow sources this file inside a procedure.
global block delay_master step leaves sta_pin delay_index

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set step [expr {$::env(SKC_DELAY_STAGE_NS)}]
set delay_index 0

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# Clock sinks below a net, through buffers and clock gates
proc clock_leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set next ""
    if {![$master isBlock] && (![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1")} {
      set next [[output_of [$iterm getInst]] getNet]
    }
    if {$next ne "" && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
      lappend found {*}[clock_leaves $next]
    } elseif {[info exists ::sta_pin($iterm)]} {
      lappend found $iterm
    }
  }
  return $found
}

proc latest_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set arrival ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![string match "* $clock ^ *" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $iterator finish
  return $arrival
}

# Earliest and latest sink of a driver
proc figures {driver clock} {
  set earliest ""
  set latest ""
  foreach leaf $::leaves($driver) {
    set arrival [latest_arrival $::sta_pin($leaf) $clock]
    if {$arrival eq ""} {
      continue
    }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$latest eq ""} {
    error "no $clock arrival below [$driver getName]"
  }
  return [list $earliest $latest]
}

proc add_stages {iterm count} {
  set inst [$iterm getInst]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set name "clock_delay[incr ::delay_index]"
    set stage [odb::dbInst_create $::block $::delay_master $name]
    set stage_net [odb::dbNet_create $::block "${name}_net"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $net
    $iterm disconnect
    $iterm connect $stage_net
    [$stage findITerm X] connect $stage_net
    lassign [$inst getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
  }
}

proc remove_stage {iterm} {
  set stage_net [$iterm getNet]
  set stage [[driver_of $stage_net] getInst]
  if {![string match clock_delay* [$stage getName]]} {
    return
  }
  set net [[$stage findITerm A] getNet]
  $iterm disconnect
  [$stage findITerm A] disconnect
  [$stage findITerm X] disconnect
  $iterm connect $net
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}

proc update {} {
  estimate_parasitics -placement
  sta::find_timing -full_update
}

# Brings the latest sink of each driver to its target: a list of driver,
# clock input pin name, target and clock.
proc balance {items} {
  foreach {driver pin target clock} $items {
    lassign [figures $driver $clock] earliest latest
    add_stages [$driver findITerm $pin] [expr {int(floor(($target - $latest) / $::step + 0.5))}]
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    update
    foreach {driver pin target clock} $items {
      lassign [figures $driver $clock] earliest latest
      set error [expr {$target - $latest}]
      set stages [expr {int(floor(abs($error) / $::step + 0.5))}]
      if {$error > 0} {
        add_stages [$driver findITerm $pin] $stages
      } else {
        for {set i 0} {$i < $stages} {incr i} {
          remove_stage [$driver findITerm $pin]
        }
      }
    }
  }
  update
}

foreach pin [sta::all_registers -clock_pins] {
  set sta_pin([sta::sta_to_db_pin $pin]) $pin
}
set taps [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set inst
}]]
if {[llength $taps] == 0} {
  error "no clock taps"
}
foreach tap $taps {
  set leaves($tap) [clock_leaves [[output_of $tap] getNet]]
}
update

# 1. Clock gates below each gate tap
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend found $inst
    } elseif {![$master isBlock] && ![$master isSequential]} {
      # The tree builder's dummy loads drive nothing.
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[gates_below $next]
      }
    }
  }
  return $found
}

set items {}
set gate_count 0
foreach tap $taps {
  if {![string match *_gates [$tap getName]]} {
    continue
  }
  set gates [gates_below [[output_of $tap] getNet]]
  set target 0.0
  foreach gate $gates {
    set leaves($gate) [clock_leaves [[output_of $gate] getNet]]
    set target [expr {max($target, [lindex [figures $gate clk] 1])}]
  }
  foreach gate $gates {
    lappend items $gate CLK $target clk
  }
  incr gate_count [llength $gates]
}
balance $items
puts "Clock balance: $gate_count clock gates levelled below their taps"

# 2. Taps
set target 0.0
foreach tap $taps {
  lassign [figures $tap clk] earliest latest
  puts [format "Clock balance: %-18s %4d sinks, %.3f to %.3f ns" [$tap getName] [llength $leaves($tap)] $earliest $latest]
  set target [expr {max($target, $latest)}]
}
balance [concat {*}[lmap tap $taps {list $tap A $target clk}]]
set earliest ""
set latest ""
foreach tap $taps {
  lassign [figures $tap clk] low high
  puts [format "Clock balance: %-18s %.3f to %.3f ns after balancing" [$tap getName] $low $high]
  if {$earliest eq "" || $low < $earliest} { set earliest $low }
  if {$latest eq "" || $high > $latest} { set latest $high }
}

# 3. Register-port tree under scan_clk
set port_mux [$block findInst u_port_clk_mux.u_cell]
set leaves($port_mux) [clock_leaves [[output_of $port_mux] getNet]]
set core_latest 0.0
foreach tap $taps {
  set core_latest [expr {max($core_latest, [lindex [figures $tap scan_clk] 1])}]
}
lassign [figures $port_mux scan_clk] port_earliest port_latest
puts [format "Clock balance: under scan_clk the core tree ends at %.3f ns, the register-port tree at %.3f ns" $core_latest $port_latest]
balance [list $port_mux A1 $core_latest scan_clk]
lassign [figures $port_mux scan_clk] port_earliest port_latest
puts [format "Clock balance: register-port tree under scan_clk at %.3f to %.3f ns after balancing" $port_earliest $port_latest]

puts [format "Clock balance: %d stages, clk sinks from %.3f to %.3f ns, spread %.3f ns" \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay*]] \
  $earliest $latest [expr {$latest - $earliest}]]
