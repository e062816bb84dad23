# Power grid: Metal1 rails, Metal5 straps, TopMetal1 and TopMetal2 mesh, core ring
source flow/common.tcl
read_stage scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring lies in the gap between the pad cells and the core, and takes the
# supply from the core VDD and VSS pads. Standard-cell rails join TopMetal1
# through via stacks. Metal5 carries no core straps: it runs parallel to the
# rails, and with such straps pdngen left every rail unconnected (PDN-0179).
set ring_gap [expr {[lindex [ord::get_core_area] 0] - $::env(PAD_RING)}]
set ring_offset [expr {($ring_gap - 2 * $::env(RING_WIDTH) - $::env(RING_SPACING)) / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) -core_offsets $ring_offset \
  -connect_to_pads
# The rails end at the core's edge and take the supply from the TopMetal1
# straps only. Joined to the ring as well, each rail ran beside the mesh from
# the ring to the first strap and carried the difference in drop between
# them: on run 015 the rails next to the west supply pads carried 0.27 mA
# there, over 60% of the Metal1 limit.
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP1_WIDTH) -pitch $::env(TOP1_PITCH) \
  -offset [expr {$::env(TOP1_PITCH) / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP2_WIDTH) -pitch $::env(TOP2_PITCH) \
  -offset [expr {$::env(TOP2_PITCH) / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4; Metal5 straps cross
# them and reach the TopMetal1 mesh above.
define_pdn_grid -macro -name sram -voltage_domains CORE -orient {R0 MX} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP5_WIDTH) -pitch $::env(MACRO_STRAP5_PITCH) \
  -offset [expr {$::env(MACRO_STRAP5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage pdn
