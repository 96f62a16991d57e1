# settings of the ECO stage on the routed database, read by that stage only

# eco: endpoints whose hold slack at either corner, extracted from the routed wires, is
# under this many ps get their driving buffers swapped to RVT. r06's final extraction left
# one endpoint at -0.4 ps at FF (sign-off: -0.9 ps); sign-off extracts the layout again, so
# the target leaves a few ps. The walk goes at most this many cells back from the endpoint.
set eco_hold_target 3.0
set eco_hold_depth 3

