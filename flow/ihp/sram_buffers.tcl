# SRAM pin buffers
# Sized later by repair, legalized by detailed placement.

set block [ord::get_db_block]
# ORFS sources this inside a procedure, hence the global name.
set ::sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc buffer_at_pin {iterm} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set name "[string map {/ _ \\ {} [ _ ] _ . _} [$inst getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_buffer"
  set buffer [odb::dbInst_create $block $::sram_buffer_master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $buffered]
}

# Read buffers
# Each SRAM data output drives one buffer at the pin, which then drives the
# read register and whatever else reads the word. The SRAM Liberty models its
# outputs only up to 64 fF, and a wire to a read register across a channel is
# longer than that allows.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [buffer_at_pin $iterm] buffer buffered
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $buffered
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr count
  }
}
puts "SRAM read buffers: $count"

# Input buffers
# Each address, data, mask and enable input that logic drives gets its own
# buffer at the pin, and the short net from it to the pin is marked
# don't-touch. Repair then puts its buffers and hold delay cells ahead of that
# buffer, so the long wires end on a standard-cell input (2.5 ns slew limit)
# and never on the macro pin (0.595 ns at the slow corner), whatever the
# router does with them. In run r6 a sg13g2_buf_1 289 um away drove kernel
# bank 1's A_DIN[35] 6 ps over its limit after the last detailed route.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [buffer_at_pin $iterm] buffer buffered
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffered setDoNotTouch 1
    incr count
  }
}
puts "SRAM input buffers: $count"
