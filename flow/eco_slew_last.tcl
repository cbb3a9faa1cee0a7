# TRANSITION ECO BEHIND THE HOLD ECO
# The hold ECO at FF routes its cells' nets anew and cannot see SS transitions, and one of
# its routes came out at 10.5 fF for 13 um and 91.7 ps at SS. The transition ECO runs once
# more on the final routes, with the same rules: it sizes the drivers of nets over the
# limits, or splits a net whose driver is at its strongest.
source flow/eco_slew.tcl
