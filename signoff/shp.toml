# ----------------------------------------------------------------------------
# shp.toml : sign-off of the 1.0 GHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/shp.limits.toml", "signoff/shp_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
