# REGISTERS THAT TAKE THE NEW NETLIST'S NEXT-STATE LOGIC
# Changed: the state machine and the response flops.
u_regs.u_slave.state_q
u_regs.u_slave.hreadyout
u_regs.u_slave.hresp
# New: the reset history and the core wait counter.
u_regs.u_slave.start_before_q
u_regs.u_slave.core_wait_count

# NEW FLOPS
# They take this flop's clock leaf and scan enable and follow it in its scan chain.
anchor u_regs.u_slave.start_q
