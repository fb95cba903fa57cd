# The router's own per-net setting: its routers and repairs keep these nets to
# the layers, its estimates price them by those layers, and buffers added later
# pass it on.
proc keep_to_layers {layers nets} {
  set_net_routing -layers [join $layers -] $nets
}

# A cap on a net's wire, which the detailed router holds it to ahead of other nets.
proc keep_short {net length} {
  set_net_routing -max_length $length $net
}
