# Modes of the designs at 103 MHz: both revisions and the compact derivative

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
