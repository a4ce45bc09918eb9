# ============================================================================
# scan_swap.tcl -- plain flops replaced by their scan twins
# ============================================================================

# The platform bars SDF* from synthesis, so the swap is made here in the
# database: DFFHQN becomes SDFH and DFFLQN becomes SDFL. Each scan flop keeps
# the name, drive, flavour and nets of its flop. SE goes to scan_en. SI is
# connected to the flop's own QN net, so that it is driven until the chains
# are stitched after placement; a flop whose QN drives nothing gets a net of
# its own for this.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the netlist has no scan_en net"
}

# Swap
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF?QN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set flop_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $flop_master -> edge drive flavour]} {
    error "scan swap: no rule for $flop_master"
  }
  set scan_name SDF${edge}x${drive}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output_net [dict get $nets QN]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}

# Leftover plain flops
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
odb::dbIntProperty_create $block scan_flop_count $swapped
puts "Scan swap: $swapped flops replaced by scan flops, SE on scan_en, SI on the own QN."
