# scan flop swap
# Every synchroniser stage stays a plain flop and joins no chain.
set ::scan_keep_plain {*_sync.stage*}
source $::env(SCAN_SCRIPT_DIR)/scan_swap.tcl
