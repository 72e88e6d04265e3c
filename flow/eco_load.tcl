set platform $::env(PLATFORM_DIR)

# ROUTED DATABASE FROM THE SPLICED DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_DEF)
write_db $::env(ECO_ROUTED)
