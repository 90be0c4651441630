include = ["signoff/ascella_rmi.limits.toml", "signoff/ascella_rmi_design.toml"]
name = "ascella_rmi-eco1"

# The ECO'd top's DRC with the kit's extra rules as well as the main deck. It is run
# on its own with --only drc, because the extra rules take hours on one core here.
# The files are those of signoff/ascella_rmi_eco1.toml.
design = "build/eco1/ascella_rmi.json"

[files]
synth = "build/eco1/ascella_rmi/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[decks]
extra_rules = true
