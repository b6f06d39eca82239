# cdeq_tile, functional mode on top of func.sdc

# In operation scan_en is 0, so only functional paths are timed here. The flow reads func.sdc alone, with
# scan_en free, so that it also repairs the SI paths, and shift mode times those at sign-off.
set_case_analysis 0 [get_ports scan_en]
