# TIMING AIM
# Port delays are fixed budgets of the core, not shares of the period.
set_signoff_aim -ports 0

# RESET GATES
# The AND gates that hold the ready outputs low in reset stay as written.
set_opt_config -keep_reset_gates 1
