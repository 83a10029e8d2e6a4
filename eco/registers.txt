# Registers of the retry-timer change
# Changed: every bit whose next state differs from release 1.0. New: registers that release 1.0 lacks.
# A name is a register instance of the synthesized netlist; * matches any text.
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
