source flow/setup.tcl

# one corner a session, so that each timing model keeps its own corner's delays
set corner $::env(VIEW_CORNER)
set view_out $flow_dir/handoff
file mkdir $view_out
set_thread_count $threads
puts "threads $threads"
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/6_final.odb

# parasitics
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $view_out/${design}_$corner.spef

# timing model
# the model is written from a copy of the functional constraints without the
# input driver, which write_timing_model would count into every arc
set channel [open $sdc_func]
set text [read $channel]
close $channel
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} { error "expected one set_driving_cell in $sdc_func, found $count" }
set model_sdc $view_out/model.sdc
write_if_changed $model_sdc $text
set ::clock_tree_built 1
set ::pix_clk_period $pix_clk_base
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $view_out/${design}_$corner.lib

# abstract, constraints and netlist, once
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $view_out/$design.lef
    set ::pix_clk_period $pix_clk_base
    read_sdc $sdc_func
    write_sdc -no_timestamp $view_out/$design.sdc
    write_verilog -remove_cells [concat $fill_masters $tap_master] $view_out/$design.v
}
