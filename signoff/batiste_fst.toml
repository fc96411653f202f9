# Batiste-FST sign-off configuration, standard grade
# (dclk 78.75 MHz, rclk up to 75 MHz; specification, section Speed grades)

include = ["signoff/batiste_fst.limits.toml", "signoff/batiste_fst_shared.toml"]

design = "design.json"

# Modes: GRADE chooses the grade's clock figures in constraints/grade.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "standard" }
