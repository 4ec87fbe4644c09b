# Runs one flow script under the strict mode, ending on the gate's own checks only
check_run {power_grid clocked timed}
source $::env(STRICT_SCRIPT)
