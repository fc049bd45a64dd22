source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# FORWARD SELECT COPIES
# The lane registers its forward select once per field so that no copy drives
# all 64 operand bits. The copies share their input, so they are marked keep
# here, ahead of the first opt_merge, which would fold them back into one.
yosys proc
setattr -set keep 1 w:*take_* {%ci1:+$dff[Q]} {t:$dff} %i
tee -o $::env(REPORTS_DIR)/synth_select_copies.txt select -count a:keep {t:$dff} %i

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Register names survive mapping, which keeps equivalence points readable.
yosys rename -wire t:*DFF*

# CLOCK GATING
# Gates are inferred on the generic flops, ahead of flop mapping. Their test
# pin is tied low here and connected to scan_en after synthesis.
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt select -count t:ICGx2_ASAP7_75t_L

# MAPPING
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
