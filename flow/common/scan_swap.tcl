# Scan flops: every DFFHQNx<n> becomes the SDFHx<n> of its threshold, SE on scan_en
#
# The scan flop has extra pins, so the cell is made again under its old name
# rather than swapped in place. SI stays open until the chains are stitched
# after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops have no scan twin"
}
