# ----------------------------------------------------------------------------
# shp_1100.toml : sign-off of the 1.1 GHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/shp_1100.limits.toml", "signoff/shp_common.toml"]
design  = "design_1100.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909", FAB_PERIOD_PS = "2272.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
