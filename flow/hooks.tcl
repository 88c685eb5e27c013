# Tool hooks

# Source a hook of the tool in use, if it has one
# Hooks hold the lines that only one router understands. They run at global level, so they can
# read and set the stage's variables.
proc source_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        puts "hook: $path"
        uplevel #0 [list source $path]
    }
}
