# Hand-off views of the final database at one corner
source flow/common.tcl
set corner $::env(CORNER)
set out $::env(BUILD)/handoff
file mkdir $out
read_libraries $corner
read_db $::env(BUILD)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Parasitics
# The kit's extraction rules are nominal, so the slow and fast views are
# scaled as sign-off scales them (capacitance times 1.12 and 0.88).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $out/gic_$corner.spef
read_spef $out/gic_$corner.spef

# Timing model of the ports in the functional mode
# The model writer gives a generated clock on an output port arcs from that
# port itself, which readers drop. rec_clk is therefore modelled as what it is
# at the pins, the output of a divider flip-flop on core_clk.
delete_generated_clock [get_clocks rec_clk]
write_timing_model -library_name gic_$corner -cell_name gic $out/gic_$corner.lib

# Abstract of the die, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/gic.lef
}
