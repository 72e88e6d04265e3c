set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)
# The supply straps would hide the placement, and the picture takes one display option.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} $::env(IMAGE_FILE)
