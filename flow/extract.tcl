# Parasitics of a routed stage, for the ECO stages
source flow/common.tcl
read_stage $::env(STAGE) 1

# Extraction rewrites the router's patches, so this session writes only the
# SPEF files and never the database.
# The kit's extraction rules are nominal. Sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, and on run 016 the
# flow, which took it as it is, read -0.041 ns of setup where sign-off read
# -0.379 ns. The slow view (STAGE.spef) and the fast view (STAGE_fast.spef)
# are scaled the same way.
# adjust_rc scales from the factor it last applied, not from the extracted
# values: after 1.12, a factor of 0.88 gives 0.88 of the nominal values
# (checked on run 016's routed database against the nominal SPEF).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {suffix factor} {"" 1.12 _fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD)/$::env(STAGE)$suffix.spef
}
