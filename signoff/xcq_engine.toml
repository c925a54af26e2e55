# Release 2.0's layout in the 850 MHz part: the same build under the 850 MHz constraints and limits. It serves the
# timing group (make signoff-850); its design description is design.json with the clock of that grade.
include = ["signoff/xcq_engine.limits.toml", "signoff/xcq_engine_common.toml"]
design = "build/grade_850/design.json"

[files]
synth = "build/xcq_engine/synth/xcq_engine.v"
def = "build/xcq_engine/results/12_final.def"
gds = "build/xcq_engine/results/12_final.gds"

# The constraints take the period of the 850 MHz grade from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1176" }
