# gic functional constraints

# core_clk
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cam_clk
create_clock -name cam_clk -period 10.0 [get_ports cam_clk]
set_clock_uncertainty -setup 0.26 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cam_clk]

# spi_sclk
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.26 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# rec_clk, forwarded at half the core clock
create_generated_clock -name rec_clk -source [get_ports core_clk] -divide_by 2 [get_ports rec_clk]
set_clock_uncertainty -setup 0.26 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# Test pins
# Functional operation holds both test pins low, which also keeps the camera
# and SPI clock multiplexers on their own clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Camera interface, the sensor board's data window at the pins
set camera_inputs [get_ports {cam_d0[*] cam_d1[*] cam_d2[*] cam_d3[*] cam_fval cam_lval}]
set_input_delay -clock cam_clk -max 4.5 $camera_inputs
set_input_delay -clock cam_clk -min 1.0 $camera_inputs

# Scan inputs in this mode
# The first flip-flop of each chain takes its scan data from a cam_d0 pad.
# A scan flip-flop passes SCD only while its SCE is high, and every SCE is
# driven from scan_en, held low above; the kit's Liberty puts no condition
# on the SCD setup and hold checks, so the timer would still hold the scan
# input, with the hold delay that shift mode needs on it, to the camera's
# budget (-3.6 ns on the final database of run 012). These paths keep a
# bound, the 40 ns period at which shift mode uses them, since a crossing
# from cam_clk without one fails sign-off's constrained check; shift mode
# times them in full. The chains are stitched after placement, so before
# that there is no SCD pin and no exception.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports {cam_d0[*]}] -to $scan_data_pins
}

# Record port against the forwarded clock at its pin
set record_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay -clock rec_clk -max 7.0 $record_outputs
set_output_delay -clock rec_clk -min 0.0 $record_outputs

# The record registers load only on the core_clk edge where rec_clk falls, so
# no data leaves on the edge where rec_clk rises. Moving the hold launch one
# core_clk cycle later checks hold against that real launch edge.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $record_outputs

# SPI, mode 0, at the pins
# The master changes spi_mosi and spi_cs_n 0 to 16 ns after a falling edge of
# spi_sclk, and the chip samples them on the next rising edge, which leaves
# 4 ns at the pins.
set_input_delay -clock spi_sclk -clock_fall -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Interrupt
# irq is a registered level that software reads, asynchronous to every board
# clock and with no budget. Its path is bounded only to keep it timed, to two
# core cycles, which holds the clock tree's latency (3.5 ns) and the pad's
# delay into the 10 pF board load (4.9 ns at the slow corner). It has no hold
# relation.
set_max_delay 17.39 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Asynchronous reset
# rst_n is asynchronous to every clock and reaches the registers only through
# reset synchronizers. Its delay is bounded to one core cycle and it has no
# hold relation.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Gray-coded FIFO pointers, the overflow toggle and the SPI request and
# acknowledge toggles are bounded to 8.0 ns, less than the faster clock's
# period, so that one pointer step or toggle lands before the next. The FIFO
# words are read only after the pointer that covers them has crossed, and are
# held to the same bound. None of these has a hold relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# The SPI write address and data load on the spi_sclk edge that flips the
# write toggle, so they change together with it. The register bank takes them
# two core_clk edges after the edge on which the toggle's first synchronizer
# flip-flop catches it, so at least two core periods (17.39 ns) after the
# spi_sclk edge that launched them. They are bounded like the toggle to
# 8.0 ns.
set spi_write_words [get_cells {u_core.u_spi_slave.wr_addr_q* u_core.u_spi_slave.wr_data_q*}]
set_max_delay 8.0 -ignore_clock_latency -from $spi_write_words

# The read data returned to the SPI side loads one core cycle before the
# acknowledge leaves the core, and the acknowledge crosses two spi_sclk
# flip-flops before edge 16 takes the word. The word then holds until the
# next read's request, so it is bounded to one spi_sclk period.
set spi_read_word [get_cells {u_core.u_regs.rd_data_q*}]
set_max_delay 40.0 -ignore_clock_latency -from $spi_read_word
