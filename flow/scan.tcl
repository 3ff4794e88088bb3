source flow/common.tcl
source flow/scan_chains.tcl

open_stage 3_pdn
set block [ord::get_db_block]
set scan_enable [pad_core_net $scan_enable_port]

# SCAN SWAP
# Every flop but the chain heads becomes its scan twin, with its scan enable
# on the scan_en pad. The heads take scan data on their own data input from
# the receive pads. Scan inputs are joined when the chains are stitched.
set heads [dict values [dict map {chain ports} $scan_heads { scan_head_register [lindex $ports 0] }]]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master] || $inst in $heads} continue
  set name [$inst getName]
  set pins [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped registers, [llength $heads] chain heads left as they are"

save_stage 4_scan
