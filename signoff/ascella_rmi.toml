include = ["signoff/ascella_rmi.limits.toml", "signoff/ascella_rmi_design.toml", "signoff/ascella_rmi_release1.toml"]

# The extra rules run on one core and take over an hour on this 7 mm2 die; the main
# deck runs in full. A release leaves them out above 10,000 cells too.
[decks]
extra_rules = false
