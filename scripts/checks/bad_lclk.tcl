source flow/common.tcl

# A copy of the database in which one transmit register of the host port
# takes lclk through a chain of delay cells, as a branch built far too long
# would. The insertion and port-skew checks must fail on it.
set database $::env(CHECK_DB)
set bad $::env(CHECK_BAD)
read_db $database
set block [ord::get_db_block]

# Back from the pad through any repair buffers to the register.
set pad [pad_of_port {host_tx_data[0]}]
set register [[net_driver [[$pad findITerm c2p] getNet]] getInst]
while {[$register findITerm CLK] eq "NULL"} {
  set input [$register findITerm A]
  if {$input eq "NULL"} {
    error "no register drives host_tx_data\[0\] through buffers"
  }
  set register [[net_driver [$input getNet]] getInst]
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
puts "delaying lclk at [$register getName] on [$clock_net getName]"

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$register getLocation] x y
$clock_pin disconnect
set feed $clock_net
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master bad_lclk_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block bad_lclk_net_$stage]
  [$cell findITerm X] connect $feed
}
$clock_pin connect $feed
global_connect
write_db $bad
