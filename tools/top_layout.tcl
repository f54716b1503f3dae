# Sourced by each step of the top's layout once the design is loaded, in
# place of the platform's wire values, which it reads first.
source $::env(PLATFORM_DIR)/setRC.tcl

# The top's core is about two thirds free, so cell area there is cheap: its
# timing repair goes on while a step gains slack, at up to 20 % of area for
# 1 % of the period. The router's default prices area near 1 % and stopped
# the top's repair with setup still missing ("further steps gained less than
# they cost", RSZ-9933).
set_opt_config -area_per_period 20
