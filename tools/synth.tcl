# Synthesis of osuna_pme at the slow corner, for the layout stages and the equivalence check

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# cell libraries, slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# SRAM macros, typical view only, read last so that the cells set the units
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# wires of the process
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}

# barred cells
# The xp sizes crowd pin access, as in the kit's flow. DFFHQx4 has no scan twin with a Q pin, and the x1 flip-flops
# go in the coming kit update, so every register is an LVT DFFHQNx2 or larger. Scan flops come with the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx1_* DFFHQN*_R DFFHQN*_SL DFFL* DFFASR* SDF* DHL* DLL* ICG*}
# A revision's own bars come from the caller, as patterns in SYNTH_DONT_USE (revision B: the cells that the kit
# update bans).
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# the clock gate for inferred gating, the same cell as the wrapper's
set clock_gate ICGx2_ASAP7_75t_R
unset_dont_use $clock_gate

# sources
set parameters {}
foreach parameter $::env(TOP_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Registers keep their names and the value of the source, so sign-off's register-by-register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gating
set_clock_gating -cells $clock_gate -min_bits 8

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# build
# A revision may ask for more effort or a price on power through SYNTH_OPTIONS.
set options {-effort medium}
if {[info exists ::env(SYNTH_OPTIONS)] && $::env(SYNTH_OPTIONS) ne ""} {
    set options $::env(SYNTH_OPTIONS)
}
synthesize {*}$options -stages $out/stages

# netlist and hints
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# reports
report_results -power > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 40 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
report_memories > $out/memories.txt
