# Flow settings that let the design grow by a quarter after placement
source flow/settings.tcl

# Lower the placed design's utilization target to 44.8 %
set finish_growth 0.25
