yosys -import

# The Makefile's source list, with the sky130 wrappers in place of the IHP ones
if {![info exists ::env(RTL_FILES)] || [llength $::env(RTL_FILES)] == 0} {
  error "RTL_FILES is not set"
}
set out [expr {[info exists ::env(SKY130_BUILD)] ? $::env(SKY130_BUILD) : "build/sky130"}]
file mkdir $out/reports

# cells and the SRAM as black boxes
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib $cells
read_liberty -lib $sram

# elaboration
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top shuksan_ce {*}$::env(RTL_FILES)
hierarchy -check -top shuksan_ce

# The front end gives each partition instance a module of its own. They have
# no parameters and are identical, so all four take the first one's module,
# which is then mapped once.
yosys rename {ce_antenna$shuksan_ce.u_ant0} ce_antenna
chtype -set ce_antenna shuksan_ce/u_ant0 shuksan_ce/u_ant1 shuksan_ce/u_ant2 shuksan_ce/u_ant3
hierarchy -top shuksan_ce

# coarse synthesis, hierarchy still whole
synth -top shuksan_ce -run :fine

# The partition stays a module, and so do the top's units above 20,000 gates.
# Units inside the partition are flattened into it, and small units into
# their parents, so that they see their constant inputs. A library cell
# counts as one gate.
setattr -mod -set keep_hierarchy 1 ce_antenna
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost 20000
setattr -mod -unset keep_hierarchy {*$shuksan_ce.u_ant0.*}

# fine synthesis, carry lookahead by the flow's Kogge-Stone map
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set carry_map $flow_home/platforms/common/lcu_kogge_stone.v
synth -flatten -run coarse:fine -extra-map $carry_map
synth -top shuksan_ce -run fine: -noabc -extra-map $carry_map
chformal -remove
delete t:\$print

# registers named after their outputs
yosys rename -wire
opt -purge

# flops, and no full-adder map, so that ABC maps the adders with the rest
set dont_use {-dont_use *probe* -dont_use *lpflow*}
dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero

# The stock flow's area script, which maps for delay and then buffers and
# sizes. It is the only ABC pass, since synth ran without its own.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -liberty $cells {*}$dont_use -constr $constraints

# clean netlist: no multi-bit assigns, tie cells, buffered feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# reports and netlist
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $cells -liberty $sram
write_verilog -noattr -noexpr -nohex -nodec $out/shuksan_ce_synth.v
