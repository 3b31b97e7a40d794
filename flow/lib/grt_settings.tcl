# Routing layers and the global router's adjustment, shared by the stages
# that route globally.
source $::env(PLATFORM)/grade/trunks.tcl
# Nets above the final buffer level of each tree keep to the trunk layers.
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
# Route-01 and route-02 used 0.10 on every layer, since at 0.25 the router
# needed 38 minutes to clear its overflow on the packed placement of that
# time. The global routes then put 30% and 36% of the M2 and M3 tracks to
# use against 5% on M6 and M7, and detailed routing left 49,066 violations,
# most of them on M2 and M3. On the padded placement these adjustments
# routed without overflow in 45 s, and move wire from M2 and M3 upwards.
set grt_adjustments {M2 0.40 M3 0.30 M4 0.15 M5 0.10 M6 0.10 M7 0.10}
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
