# Batiste-FST sign-off configuration, fast grade
# (dclk 86.625 MHz, rclk up to 82.5 MHz; specification, section Speed grades)

include = ["signoff/batiste_fst_fast.limits.toml", "signoff/batiste_fst_shared.toml"]

design = "design_fast.json"

# Modes: GRADE chooses the grade's clock figures in constraints/grade.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }
