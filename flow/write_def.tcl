read_db $::env(ODB_FILE)

# The macros and supplies are checked once more on the database that is handed on.
source [file join [file dirname [info script]] flow_checks.tcl]
check_macros
check_supplies $::env(LEGALIZED)

write_def $::env(DEF_FILE)
