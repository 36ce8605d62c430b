# SIMULATOR AND TIMER FOR THE OWN CHECKS
# The simulator's options go to the scripts as templates. Netlists run
# without the cell models' specify blocks, and the copied models give every
# register a small clock-to-output delay instead.
OWN_SIM               = $(SIM) sim -nospecify --threads 1
OWN_SIM_LIBRARY       = -v {file}
OWN_SIM_TOP           = --top {name}
OWN_SIM_DEFINE        = +define+{name}
OWN_SIM_ACTIVITY      = --activity {file}
OWN_SIM_ACTIVITY_FROM = --activity-from {ps}
OWN_SIM_UNTIL         = -timeout {ps} --status {status} --status-ended
OWN_SIM_REACHED       = timeout
OWN_STA               = sta -exit -no_init -threads 1
OWN_OPENROAD          = $(OPENROAD) -exit -no_init -threads $(OWN_THREADS)
