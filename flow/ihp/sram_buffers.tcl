# SRAM read buffers
# Each SRAM data output drives one sg13g2_buf_2 placed at the pin, which then
# drives the read register and whatever else reads the word. The SRAM Liberty
# models its outputs only up to 64 fF, and a wire to a read register across a
# channel is longer than that allows. Sized later by repair, legalized by
# detailed placement.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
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
    set name "[string map {/ _ \\ {} [ _ ] _ . _} [$inst getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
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
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "SRAM read buffers: $count"
