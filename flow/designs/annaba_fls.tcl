# three lanes, release 1.0
set lanes 3
set design_file design.json

# outline
# Fixed at RTL freeze from the three-lane synthesis, whose cells and macros cover
# frozen_area, at 52% starting utilization on a 1.4:1 core.
set frozen_area 20072.6
set margin 1.08
set die_width 234.816
set die_height 168.210
set core_width 232.470
set core_height 166.050

# slice band
set slice_columns 16
