set out [expr {[info exists ::env(SKY130_BUILD)] ? $::env(SKY130_BUILD) : "build/sky130"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# kit views
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# synthesized netlist, flattened on linking
read_verilog $out/shuksan_ce_synth.v
link_design shuksan_ce
read_sdc flow/sky130/shuksan_ce.sdc
set_dont_use [get_lib_cells {*/*probe* */*lpflow*}]

# ABC sees a net that leaves its logic for register pins as a single output,
# so register enables, resets and flop outputs come out with fanouts in the
# hundreds. Buffer trees are built here by fanout and gain, with no
# placement, before the netlist is timed.
report_worst_slack -max
repair_design -pre_placement
report_worst_slack -max

write_verilog $out/shuksan_ce.v
