# Engineering change after routing
# The partition met setup by 0.47 ns and hold by 0.08 ns at sign-off on the flow's own routed repair, so the change
# makes no timing repair of its own and only mends the pins over a design-rule limit.
export ECO_REPAIR_TIMING = 0
