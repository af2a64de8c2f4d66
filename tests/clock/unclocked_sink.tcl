source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FAULT_DB)

# one register loses its clock, by default the latest pix_clk sink of route-6
set name [expr {[info exists ::env(FAULT_SINK)] ? $::env(FAULT_SINK) : {sram_p6_rdata1[7]$_DFF_P_}}]
# the database keeps the brackets of bit-blasted names escaped
set register [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
if {$register eq "NULL"} {
    puts "no instance $name"
    exit 1
}
set clock_pin [$register findITerm CLK]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    puts "$name has no connected CLK pin"
    exit 1
}
puts "disconnected $name/CLK from [[$clock_pin getNet] getName]"
$clock_pin disconnect
write_db $::env(FAULT_OUT)
