set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
# Macro views come last because the first library sets the units.
foreach macro $::env(SRAM_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 and the low-active flops have no scan twin, and the scan swap after the floorplan needs one for
# every register. Scan flops and clock gates come only from that swap and from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Every register of the RTL keeps its name and polarity, and the per-lane copies of the broadcast are not
# merged, so the netlist pairs with the RTL register for register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
