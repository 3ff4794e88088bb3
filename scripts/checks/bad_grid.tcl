# A copy of the database whose core grid takes its supply through one strap
# from the pad ring, without the north and south pad joins, and has no
# horizontal TopMetal2 mesh, as a grid script that dropped them would leave
# it. The current and drop checks must fail on it.
set database $::env(CHECK_DB)
set bad $::env(CHECK_BAD)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set mesh 0
set straps 0
set joins 0
foreach net_name {VDD VSS} {
  set kept 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"
          && ([$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax])} {
        odb::dbSBox_destroy $box
        incr joins
        continue
      }
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box dx] > 1000 * $dbu} {
        odb::dbSBox_destroy $box
        incr mesh
      } elseif {[$box xMax] < [$core xMin] || [$box xMin] > [$core xMax]} {
        if {$kept} {
          odb::dbSBox_destroy $box
          incr straps
        }
        set kept 1
      }
    }
  }
}
puts "removed $mesh TopMetal2 mesh straps, $straps pad ring straps and $joins north and south pad joins"
if {!$mesh || !$straps} {
  error "the grid has no TopMetal2 mesh or pad ring straps to remove"
}
write_db $bad
