# Registers of the ECOs of the top
# Changed: every bit whose next state differs from release 1.0. New: registers that release 1.0 lacks.
# A name is a register instance of the synthesized netlist; * matches any text.
# The retry timer's tick scale
changed u_learn.u_cam.timer[*]
changed u_learn.u_cam.timeout_start[*]
changed u_regs.apb_rdata[0]
changed u_regs.apb_rdata[1]
changed u_regs.apb_rdata[16]
changed u_regs.apb_rdata[17]
changed u_regs.apb_rdata[18]
changed u_regs.apb_rdata[19]
new u_learn.u_cam.prescaler[*]
new u_learn.u_cam.scale[*]
new u_learn.u_cam.timeout_scale[*]
new u_regs.scale_q[*]
# The picks in turn
changed u_learn.u_cam.state[*]
changed u_learn.u_cam.asked[*]
changed u_learn.u_solicit.sol_entry[*]
changed u_learn.u_solicit.sol_vrf[*]
changed u_learn.u_solicit.sol_ipv6
changed u_learn.u_solicit.sol_key[*]
changed u_learn.u_install.payload_entry[*]
changed u_learn.u_install.payload_key[*]
changed u_learn.u_install.payload_nh[*]
changed u_learn.u_drop_queue.g_slot[*].key[*]
new u_learn.u_install.turn[*]
new u_learn.u_release.drop_turn[*]
