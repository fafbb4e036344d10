# laypnr ends the run by these checks, then runs the flow's stage script.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
