`verilator_config
// a reset enters a reset synchronizer asynchronously and is used as a
// synchronous reset in its own domain; the synchronizer exists for that
lint_off -rule SYNCASYNCNET -file "*/reset_synchronizer.v"

// warm starts at its configuration value and is never reset afterwards
lint_off -rule PROCASSINIT -file "*/sdram_controller.v" -match "*warm*"
