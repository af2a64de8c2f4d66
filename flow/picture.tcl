source flow/setup.tcl

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$flow_dir/4_place.odb"}]
set listing [expr {[info exists ::env(PICTURE_LIST)] ? $::env(PICTURE_LIST) : "$report_dir/picture.txt"}]
read_db $database

# boxes by kind, in micrometres
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $listing w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
        continue
    } else {
        set kind [lindex [split [$inst getName] .] 0]
        if {![string match u_* $kind]} { set kind top }
    }
    set box [$inst getBBox]
    puts $channel "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel
