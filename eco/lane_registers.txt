# Registers of the lane's ECO
# Changed: every bit whose next state differs from release 1.0. New: registers that release 1.0 lacks.
# A name is a register instance of the synthesized netlist; * matches any text.
# The glean port's report permission
changed u_glean.report_held
changed u_glean.report_location[*]
changed u_glean.last_location[*]
changed u_glean.last_valid
new u_glean.report_pending
new u_glean.report_last
