source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT REGISTERS
# The stall copies are equal registers marked (* keep *) on their wire.
# opt_merge ignores that attribute on a wire, and a multi-bit flop loses it
# when its bits are split, so the flops behind the wire (or an alias of it)
# are split into bits first and each bit gets keep. Otherwise flat synthesis
# folds the copies into one.
yosys proc
select -set kept_words w:* a:keep %i %a %ci1:+\[Q\] t:\$*dff* %i
simplemap @kept_words
select -set kept_flops w:* a:keep %i %a %ci1:+\[Q\] t:\$_*DFF* %i
setattr -set keep 1 @kept_flops
tee -o $::env(REPORTS_DIR)/synth_kept.txt select -count @kept_flops

# COARSE
if {$::env(SYNTH_HIERARCHICAL)} {
    synth -run :fine
    keep_hierarchy
    synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
} else {
    synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
}

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# MAPPING
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
    techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
