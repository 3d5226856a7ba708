# Parasitic extraction of a routed level

# OpenROAD reads the level's DEF here, because the place-and-route tool's
# own extraction read about 6% less capacitance on the top's clock nets
# than sign-off's, which moved the capture flops' setup by 15 ps.
source flow/$::env(FLOW_LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram7_128x64.lef fakeregfile_32x46.lef] {
  read_lef $platform/lef/$lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the kit's resistance in ohms
# The technology LEF leaves the cut layers without resistance, so the
# vias would extract as shorts. Sign-off sets these values before it
# extracts, and the capture flops' timing moved by 6.7 ps without them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write the wires
# EXTRACT_RULES names a copy of the rules with other capacitances.
set rules $platform/rcx_patterns.rules
if {[info exists ::env(EXTRACT_RULES)] && $::env(EXTRACT_RULES) ne ""} {
  set rules $::env(EXTRACT_RULES)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
