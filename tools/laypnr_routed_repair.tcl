# laypnr repair on routed wires

# Repair setup and hold on wires extracted with the slow corner's rules, route the changed nets
# again, and keep a round only where it gains. The stage's own report then times each corner
# on its own extraction.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# The setup margin covers the gap to the sign-off's own extraction and timing, which read
# -0.143 ns where the flow read +0.114 ns on final-34 (u_csr.rate_kf to a rate tracker's
# increment), and -0.058 ns where this stage read +0.006 ns on final-13.
repair_routed_timing -setup_margin 0.3 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
