# SETUP
set_thread_count $::env(THREADS)
set_flatten_separator .

# LIBRARIES
# Pads would be taken as buffers. Scan flops, lockup latches, hold delay cells and clock gates come from the RTL or
# the layout stages.
set dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
read_liberty -dont_use $dont_use {*}$::env(LIB_SLOW)
read_lef -tech $::env(TECH_LEF)

# REGISTERS
# Registers keep their names and are not joined, so that sign-off can compare the netlist with the RTL.
set_register_policy keep
set_keep_registers

# DESIGN
# The trace depth comes from the build as a define, 512 words where the build gives none.
set trace_words 512
if {[info exists ::env(TRACE_WORDS)] && $::env(TRACE_WORDS) ne ""} {
  set trace_words $::env(TRACE_WORDS)
}
read_rtl -top trg_chip -define TRACE_WORDS=$trace_words -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir constraints $::env(SYNTH_SDC_SOURCE)

# KIT CELLS IN THE RTL
# The scan-out muxes look constant until the chains are stitched, and supply pads drive nothing.
set_dont_touch [get_cells {u_scan_mux_* u_scan_tie_* u_pad_*}]
set_dont_touch [get_cells -hierarchical *u_gate*]

# BUILD
# The stages guide the equivalence check later.
synthesize -effort medium -stages [file join [file dirname $::env(SYNTH_NETLIST)] stages]
report_results
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns
write_netlist $::env(SYNTH_NETLIST)
