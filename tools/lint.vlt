`verilator_config
// a reset enters a reset synchronizer asynchronously and is used as a
// synchronous reset in its own domain; the synchronizer exists for that
lint_off -rule SYNCASYNCNET -file "*/reset_synchronizer.v"
