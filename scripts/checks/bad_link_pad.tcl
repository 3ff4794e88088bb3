source flow/common.tcl

# A copy of the database in which host_tx_data[0] leaves through the kit's
# 4 mA output pad, whose pins lie where those of the 30 mA pad do. Into the
# board's 10 pF it misses the output budget, and the link timing check must
# fail on it.
set database $::env(CHECK_DB)
set bad $::env(CHECK_BAD)
read_db $database

set pad [pad_of_port {host_tx_data[0]}]
set weak [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
if {$weak eq "NULL" || ![$pad swapMaster $weak]} {
  error "the pad of host_tx_data\[0\] cannot take sg13g2_IOPadOut4mA"
}
puts "[$pad getName] is now [[$pad getMaster] getName]"
write_db $bad
