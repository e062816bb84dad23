# SPI input and write-word paths on a routed database, one corner
# Usage: BUILD=... MODE_SDC=... CORNER=slow|fast [STAGE=final] openroad -exit scripts/spi_paths.tcl
# The wires are extracted and scaled as in flow/report.tcl.
source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
read_libraries $corner
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $::env(BUILD)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $factor -gndc_factor $factor
set spef [file join [file dirname $::env(BUILD)/x] spi_paths_$corner.spef]
write_spef $spef
read_spef $spef
file delete $spef

# Pins into the SPI slave and its frame reset
foreach port {spi_mosi spi_cs_n} {
  foreach delay {max min} {
    puts "== $port $delay $corner"
    report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded \
      -fields {input_pins} -digits 3
  }
}

# Write address and data into the register bank
set words [get_cells {u_core.u_spi_slave.wr_addr_q* u_core.u_spi_slave.wr_data_q*}]
if {[llength $words] != 23} {
  error "expected 23 write-word registers, found [llength $words]"
}
puts "== write words max $corner"
report_checks -from $words -path_delay max -format full_clock_expanded -fields {input_pins} -digits 3
puts "== write words max $corner, each endpoint"
report_checks -from $words -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 3
