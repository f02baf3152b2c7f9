# the checks that the step ends on, then the step
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
