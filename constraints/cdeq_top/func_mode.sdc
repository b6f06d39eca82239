# cdeq_top, functional mode on top of func.sdc

# In operation scan_en and test_mode are 0, so only functional paths are timed here and the reset
# synchronizers are not bypassed. The flow reads func.sdc alone, with both free, so that it also repairs
# the SI paths, and shift mode times those at sign-off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
