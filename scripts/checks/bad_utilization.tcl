source flow/settings.tcl

# A copy of the database without one stripe buffer bank, as if a macro had
# been lost on the way. The utilization check must fail on it.
set database $::env(CHECK_DB)
set bad $::env(CHECK_BAD)
read_db $database
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    puts "removing [$inst getName]"
    # Tie nets shared by neighbouring pins are kept from repair, and a
    # kept net refuses to lose a pin.
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
write_db $bad
