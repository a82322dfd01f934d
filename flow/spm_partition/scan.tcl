source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)

set swapped [swap_scan_flops $scan_enable_port]
set report [open [report_file scan_swap.rpt] w]
puts $report "scan_flops $swapped"
close $report

save_stage
