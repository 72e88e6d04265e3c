set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ECO_THREADS)

# HELD LAYOUT
# Every net but the touched ones is special wiring here, so the router sees it as fixed metal and wires
# only the touched nets.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_HELD_DEF)

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
