set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# One corner a session, so that the other corner's clock-to-output cannot leak into this view.
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extracted wires reach the timer through the SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/getxo_ete_[string tolower $corner].spef
write_spef $spef
read_spef $spef

write_timing_model -library_name getxo_ete_[string tolower $corner] $out/getxo_ete_[string tolower $corner].lib
if {$corner eq "SS"} {
  file rename -force $spef $out/getxo_ete.spef
  write_abstract_lef -bloat_occupied_layers $out/getxo_ete.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/getxo_ete.v
} else {
  file delete $spef
}
