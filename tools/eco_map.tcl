set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Only the spare cells' kinds may be chosen, in the Vt of the grid clusters. The assignment takes any drive
# or Vt of a kind.
set lib_dir $platform/lib/NLDM
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
set_dont_use *
unset_dont_use $::env(ECO_SPARE_CELLS)
set_thread_count 1

# CONE
read_rtl -top eco_cone $::env(ECO_CONE)
link_design
synthesize -goal area
report_cell_usage > $::env(ECO_MAPPED).cells.txt
write_netlist $::env(ECO_MAPPED)
