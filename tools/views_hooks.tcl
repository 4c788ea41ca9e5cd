# PLAIN TIMING
# The routed database keeps the router's sign-off aim, which scales late data
# and lets virtual clocks follow the tree. The timing models are written from
# the Liberty tables alone, as the sign-off timer reads them, so the aim is
# turned off after the constraints. The port tables beside the models run in
# the open timer, which has no aim.
set_signoff_aim -off
