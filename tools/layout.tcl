# laypnr ends a run under --no-guess by its own checks; a step may name the ones that apply to it
if {$::env(LAYOUT_CHECKS) ne ""} {
    check_run $::env(LAYOUT_CHECKS)
}
source tools/layout_steps.tcl
source $::env(LAYOUT_STEP)
