source flow/setup.tcl

# parasitics of one corner from the routed database, for the post-route repair
set corner $::env(EXTRACT_CORNER)
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
set_thread_count $threads
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $spef
