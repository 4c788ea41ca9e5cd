# PLAIN TIMING
# The routed database keeps the router's sign-off aim, which scales late data
# and lets virtual clocks follow the tree. Timing models and the port reports
# beside them are timed by the Liberty tables alone, as the sign-off timer
# does, so the aim is turned off after the constraints.
set_signoff_aim -off
