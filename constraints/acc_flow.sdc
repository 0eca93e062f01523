# acc constraints for the flow

# Functional mode with the scan ports free
set ::acc_scan_free 1
source constraints/acc_func.sdc
