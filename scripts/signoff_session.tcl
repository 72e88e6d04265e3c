# A sign-off run's layout and parasitics at one corner, with the constraints and propagated clocks
set corner $::env(REPORT_CORNER)
set run $::env(REPORT_RUN)
foreach lib [concat [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*] \
  [lmap macro $::env(SRAM_MACROS) {file join $::env(PLATFORM_DIR) lib NLDM $macro.lib}]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
