# REGISTERS THAT TAKE THE NEW NETLIST'S NEXT-STATE LOGIC
# Changed: the state machine, the response flops and the bridge request.
u_regs.u_slave.state_q
u_regs.u_slave.hreadyout
u_regs.u_slave.hresp
u_regs.u_slave.bridge_req
# New: the reset history, the reset tail and the core wait counter.
u_regs.u_slave.start_before_q
u_regs.u_slave.reset_tail_q
u_regs.u_slave.core_wait_count

# CLOCK GATES THAT TAKE THE NEW NETLIST'S ENABLE LOGIC
# The launch condition enables the bridge registers' gate. The other gates' enables are unchanged.
gate u_regs.u_slave.u_bridge_gate.* ENA

# NEW FLOPS
# They take this flop's clock leaf and scan enable and follow it in its scan chain.
anchor u_regs.u_slave.start_q
