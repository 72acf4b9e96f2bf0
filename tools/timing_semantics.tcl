# DELAY SEMANTICS OF THE PLACE-AND-ROUTE TOOL'S TIMER
# By default its timer takes the inputs of a gate that carry one signal as switching together, which
# shortens early delays (by 0.03 ns on an a22oi_1 whose two inputs one net drives, at the slow corner).
# Plain OpenSTA times them one by one. The read-back of the hand-off views calls this procedure in the
# sessions that it compares with plain OpenSTA, so that both timers use the same delays.
proc time_gate_inputs_apart {} {
    set_joint_inputs 0
}
