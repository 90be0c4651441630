include = ["signoff/ascella_rmi.limits.toml", "signoff/ascella_rmi_design.toml", "signoff/ascella_rmi_release1.toml"]
name = "ascella_rmi"

# The top's DRC with the kit's extra rules as well as the main deck, run on its own
# with --only drc, because it takes over an hour on one core
[decks]
extra_rules = true
