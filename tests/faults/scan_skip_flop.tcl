# ============================================================================
# scan_skip_flop.tcl -- deliberate test bug: one flop skipped in chain 5
# ============================================================================

read_db build/flow/final.odb
set block [ord::get_db_block]

set file [open build/flow/scan_chains.txt]
set chain {}
while {[gets $file line] >= 0} {
  if {[lindex $line 0] == 5} {
    set chain [lrange $line 1 end]
  }
}
close $file

# The database escapes the brackets that the chain list shows plainly
proc find_flop {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# The scan input of stage 11 takes the net of stage 10's scan input
set skipped [find_flop [lindex $chain 9]]
set target [find_flop [lindex $chain 10]]
set net [[$skipped findITerm SI] getNet]
set pin [$target findITerm SI]
$pin disconnect
$pin connect $net
puts "scan_skip_flop.tcl: [$target getName] SI on [$net getName], past [$skipped getName]"

file delete build/flow/final.odb
write_db build/flow/final.odb
