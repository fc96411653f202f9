# Global route capacity

source $::env(HOOK_DIR)/tie_padding.tcl

# Keep the clock trunks high
# Clock nets that reach no register or macro pin route on met4 and met5, where the wide rule fits
# between the supply straps and the thick metal keeps the long trunks fast.
set_routing_layers -signal met1-met5 -clock met4-met5

# Reserve room on met1
# A tenth of met1 is held back for pin access. Larger shares on met1 and met2 showed as overflow
# over the register slave while every edge still had free tracks, and detailed routing stayed
# clean without them. The shares are given from met1 up.
foreach layer {met1 met2 met3 met4 met5} share $::env(ROUTE_LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layer $share
}
