# Through-bus nets on M5 and M6, with the router's own per-net layer command.
set_net_routing -layers M5-M6 [through_bus_nets]
