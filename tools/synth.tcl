# Synthesis of one level with gatesyn, driven by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS) {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Registers keep their names and are never joined or inverted, so the sign-off rtl check and
# the scan swap can pair every flop with its RTL register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

read_rtl -top $top {*}$::env(SYNTH_INCLUDES) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
