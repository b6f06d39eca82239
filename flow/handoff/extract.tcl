# Parasitics of a level's final layout for the hand-off, by OpenROAD's extractor with the kit's rules. The
# kit has one set of rules, so the one SPEF serves every corner.

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(EXTRACT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF has no via resistance: the platform's RC settings give it, in the units of the cells'
# Liberty
foreach lib [cell_libs SS] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
