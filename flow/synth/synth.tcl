# Canary-LDPC synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Swap the clock gate wrapper for the kit's integrated clock gate
# The front end names each instance's copy of the wrapper apart, so give them
# back the wrapper's name first.
chtype -set canary_clock_gate t:canary_clock_gate*
techmap -map $::env(FLOW_SYNTH)/clock_gate_map.v
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the register copies that split a broadcast
# Synthesis merges flops with equal inputs. The RTL marks each copy's wire
# keep, so mark the flop that drives it too.
setattr -set keep 1 a:keep %ci1:+\[Q\] a:keep %d

# Map memories to flops entry by entry
# Map them here without wide words or registered read ports, so that each
# flop keeps its RTL name. Widened, a lane FIFO's 58 entries came out as two
# words named fifo[0] and fifo[1], and a register merged into a table's read
# port came out behind the table.
memory -nowiden -nordff

# Keep the units apart when counting cells per unit
set flatten [expr {[env_var_equals SYNTH_KEEP_UNITS 1] ? "" : "-flatten"}]

# Elaborate and optimize
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) {*}$flatten -run :fine -nordff {*}$synth_args
synth -top $::env(DESIGN_NAME) {*}$flatten -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Name each flop after its register
splitnets
renames -wire

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map the logic for the clock period
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-through wires
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
