# warnings of the constraint reader that mark a constraint matching nothing
# (flow/checks.tcl)
set unmatched_messages {not found|does nothing|matches nothing|empty list}
