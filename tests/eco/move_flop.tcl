# a copy of a database with one flop moved by one site, for the frozen check
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_IN)
set block [[$db getChip] getBlock]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
lassign [$flop getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
$flop setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$flop getName] from $x $y to [$flop getLocation]"
odb::write_db $db $::env(FAULT_OUT)
