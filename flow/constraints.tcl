# Jerez-OGF layout constraints for every stage

# Take the clock period and port budgets from the environment where a
# configuration sets them.
foreach name {CLK_PERIOD_PS MEAS_INPUT_PS GRID_OUT_OUTPUT_PS} {
    if {[info exists ::env($name)]} { set ::$name $::env($name) }
}

# Read the layout's constraints and stop on any object that matches nothing.
# The reader only warns about those, and the command then constrains less
# than it says or nothing at all.
tee -variable sdc_messages {read_sdc constraints/jerez_ogf_layout.sdc}
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] warnings of objects or commands that match nothing\n[join $unmatched \n]"
}
puts "constraints: every object of the constraints found"
