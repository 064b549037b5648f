# the timing-driven placer's buffering stops on the scan enable's 6,000 loads (RSZ-2008 "wire step options
# empty"), so the net is held out of it and buffered by repair_design after global placement
set_dont_touch [get_nets scan_en]
