# settings of the ECO stage on the routed database, read by that stage only

# eco: endpoints whose hold slack at either corner, extracted from the routed wires, is
# under this many ps get their driving buffers swapped to RVT. r06's final extraction left
# one endpoint at -0.4 ps at FF (sign-off: -0.9 ps); sign-off extracts the layout again, so
# the target leaves a few ps. The walk goes at most this many cells back from the endpoint.
set eco_hold_target 3.0
set eco_hold_depth 3

# Setup endpoints under this many ps at SS, extracted from the routed wires, get the cells of
# their worst path swapped to SLVT, at most this many cells back from the endpoint. Sign-off's
# own extraction read the worst setup path 8.2 ps worse than this stage's in run r13 (+8.3
# against +16.5 ps), so the target leaves 12 ps. In run r18 the routed layout had -0.2 ps at
# 888 ps here.
set eco_setup_target 12.0
set eco_setup_depth 12
